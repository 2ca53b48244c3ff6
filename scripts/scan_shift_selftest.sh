#!/usr/bin/env bash
# Bad inputs for the scan shift simulation, both in one run: a copy of the netlist with one
# chain broken, and a copy of the chain list with two neighbouring flops of another chain
# swapped. Those two chains must fail, each for its own reason, and the other six pass.
# Usage: scripts/scan_shift_selftest.sh [NETLIST [CHAIN_LIST]]
# SCAN_BREAK_CHAIN, SCAN_BREAK_POSITION and SCAN_BREAK_MODE (skip or cut, see scan_break.tcl)
# choose the break, SCAN_SWAP_CHAIN and SCAN_SWAP_POSITION the swap.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/srsc/base
netlist=$(realpath -m -s "${1:-$results/6_final.v}")
chain_list=$(realpath -m -s "${2:-$results/scan_chains.txt}")
cd "$root"
broken_chain=${SCAN_BREAK_CHAIN:-5}
position=${SCAN_BREAK_POSITION:-1000}
mode=${SCAN_BREAK_MODE:-skip}
swapped_chain=${SCAN_SWAP_CHAIN:-2}
swap=${SCAN_SWAP_POSITION:-500}
work=build/scan/selftest
mkdir -p "$work"

fail() {
  echo "SCAN SELFTEST FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chain_list" ] || fail "no chain list $chain_list"
[ "$swapped_chain" -ne "$broken_chain" ] || fail "the swap and the break must be on different chains"

if [[ "$netlist" == *.odb ]]; then
  if ! SCAN_ODB="$netlist" SCAN_VERILOG="$work/written.v" \
      openroad -no_splash -exit scripts/scan_netlist.tcl > "$work/netlist.log" 2>&1; then
    fail "OpenROAD could not write the netlist of $netlist (log in $work/netlist.log)"
  fi
  netlist=$work/written.v
fi

tclsh scripts/scan_break.tcl "$netlist" "$chain_list" "$work/broken.v" "$broken_chain" "$position" "$mode" \
  || fail "could not break chain $broken_chain"

awk -v chain="$swapped_chain" -v position="$swap" '
  !/^#/ && $1 == chain && $2 == position { held = $3; next }
  !/^#/ && $1 == chain && $2 == position + 1 { print chain, position, $3; print chain, position + 1, held; swapped = 1; next }
  { print }
  END { if (!swapped) exit 1 }' "$chain_list" > "$work/swapped_chains.txt" \
  || fail "chain $swapped_chain has no flops at $swap and $((swap + 1))"
awk -v chain="$swapped_chain" -v position="$swap" '!/^#/ && $1 == chain && ($2 == position || $2 == position + 1)' \
  "$work/swapped_chains.txt" | sed 's/^/scan selftest: swapped in the list: /'

SCAN_DIR=$work/run scripts/scan_shift.sh "$work/broken.v" "$work/swapped_chains.txt" | tee "$work/output.log"
status=${PIPESTATUS[0]}

# The broken and the swapped chain fail, every other chain passes, and the whole run fails
[ "$status" -ne 0 ] || fail "the simulation passed the bad inputs"
grep -q '^SCAN FAIL' "$work/output.log" || fail "no SCAN FAIL verdict"
for chain in 0 1 2 3 4 5 6 7; do
  line=$(grep "^SCAN chain $chain:" "$work/output.log")
  [ -n "$line" ] || fail "no result for chain $chain"
  if [ "$chain" -eq "$broken_chain" ]; then
    [[ "$line" == *FAIL* ]] || fail "the broken chain $chain was not caught"
  elif [ "$chain" -eq "$swapped_chain" ]; then
    [[ "$line" == *"FAIL: 2 flops out of place, the first at position $swap" ]] \
      || fail "the swap in chain $chain was not caught as two flops out of place"
  else
    [[ "$line" == *", pass "* ]] || fail "chain $chain, which is intact, did not pass"
  fi
done

# Skipping one flop leaves a chain one flop shorter, with the other polarity
if [ "$mode" = skip ]; then
  length=$(awk -v chain="$broken_chain" '!/^#/ && $1 == chain { count++ } END { print count }' "$chain_list")
  shorter=$((length - 1))
  polarity=$([ $((shorter % 2)) -eq 1 ] && echo "inverted" || echo "not inverted")
  expected="comes back after $shorter cycles, $polarity"
  grep "^SCAN chain $broken_chain:" "$work/output.log" | grep -q "$expected" \
    || fail "chain $broken_chain did not report that its sequence $expected"
fi

echo "SCAN SELFTEST PASS: the $mode break of chain $broken_chain at $position and the swap in chain $swapped_chain at $swap were caught, and nothing else failed"
