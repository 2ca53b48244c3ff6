#!/bin/bash
# Leakage of a srsc database at SS, TT and FF, one openroad session a corner
#   scripts/leakage.sh ODB
# Prints one line a corner and group (LEAKAGE corner=... group=... mW=...) and
# LEAKAGE PASS only when every corner gave every group; any failure prints LEAKAGE FAIL.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
odb=${1:-}
work=${LEAK_WORK:-$root/build/leakage}

fail() {
  echo "LEAKAGE FAIL $*"
  exit 1
}

if [ -z "$odb" ] || [ ! -r "$odb" ]; then
  fail "database '$odb' can't be read"
fi
odb=$(realpath -s "$odb")
mkdir -p "$work" || fail "can't make $work"

lists=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$work/flow" print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES \
  print-ADDITIONAL_LIBS 2> "$work/libraries.log") || fail "the flow's Liberty lists can't be read ($work/libraries.log)"
list_of() {
  sed -n "s/^$1: //p" <<< "$lists"
}
macro_libs=$(list_of ADDITIONAL_LIBS)
[ -n "$macro_libs" ] || fail "the flow lists no macro Liberty files"

failed=()
for entry in SS:WC TT:TC FF:BC; do
  IFS=: read -r corner key <<< "$entry"
  libs=$(list_of ${key}_NLDM_LIB_FILES)
  if [ -z "$libs" ]; then
    failed+=("$corner: the flow lists no Liberty files for $key")
    continue
  fi
  log=$work/$corner.log
  LEAK_ODB=$odb LEAK_CORNER=$corner LEAK_LIBS="$libs $macro_libs" \
    timeout 1800 openroad -no_splash -threads 1 -exit "$root/scripts/leakage.tcl" > "$log" 2>&1
  status=$?
  grep '^LEAKAGE ' "$log"
  if [ $status -ne 0 ] || ! grep -qx "LEAKAGE corner=$corner verdict=pass" "$log"; then
    failed+=("$corner: exit $status, log $log")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  fail "$(IFS=';'; echo "${failed[*]}")"
fi
echo "LEAKAGE PASS: SS, TT and FF on $odb (the SRAMs' Liberty has one corner)"
