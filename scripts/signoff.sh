#!/usr/bin/env bash
# make signoff: the flow to GDS and the hand-off views, the sign-off command,
# then the project's own checks on the final database, each with its verdict
set -u
cd "$(dirname "$0")/.."
out=build/signoff
mkdir -p $out
verdicts=()

check() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    verdicts+=("PASS $name")
  else
    verdicts+=("FAIL $name (exit $status, log $out/$name.log)")
  fi
  return $status
}

results=build/flow/results/asap7/srsc/base

if ! check flow make --no-print-directory finish; then
  echo "signoff: the flow stopped; see $out/flow.log"
  tail -n 30 "$out/flow.log"
  exit 1
fi

# The views come first, from the flow's own extraction, since the sign-off
# compares the committed Liberty models with the ones just built
check views make --no-print-directory -j 4 views VIEWS_THREADS=1

# Final placement with the cells coloured by unit, for the run record
check picture make --no-print-directory flow-image FLOW_IMAGE_ODB=6_final.odb

# SIGNOFF_RECORD=1 writes runs/signoff.csv from this run
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
check command signoff run signoff/srsc.toml -j "${SIGNOFF_CORES:-8}" --out $out/srsc "${record[@]}"

check fourstate make --no-print-directory fourstate
check vt_mix make --no-print-directory vt-mix VT_ODB=$results/6_final.odb
check floorplan make --no-print-directory floorplan-check FLOW_CHECK_ODB=6_final.odb
check scan_shift make --no-print-directory scan-shift SCAN_NETLIST=$results/6_final.v
# The clock report reads the sign-off's extraction
spef=$out/srsc/parasitics
check clock make --no-print-directory clock-report CLOCK_ODB=$results/6_final.odb CLOCK_SPEF_DIR=$spef

tail -n 40 $out/command.log
echo

# Exit status: 0 only for SIGNOFF PASS and a PASS from every check
status=0
for verdict in "${verdicts[@]}"; do
  echo "signoff: $verdict"
  case $verdict in
    PASS*) ;;
    *) status=1 ;;
  esac
done
last=$(grep -h -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" $out/command.log | tail -n 1)
if [ -z "$last" ]; then
  echo "signoff: no verdict line in $out/command.log"
  status=1
else
  echo "$last"
  case $last in
    "SIGNOFF PASS "*) ;;
    *) status=1 ;;
  esac
fi
exit $status
