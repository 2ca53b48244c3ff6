#!/bin/sh
# Four-state simulation of the RTL in Icarus: no control output is unknown after reset.
# Usage: scripts/fourstate.sh [--skip-reset] [--unknown-input]
# Both options are bad inputs that must fail: the first never asserts rst_n, the second
# drives unknown tdata into the matrices.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FOURSTATE_DIR:-$root/build/fourstate}
mkdir -p "$work"
cd "$root"

plusargs=""
for option in "$@"; do
  case "$option" in
    --skip-reset) plusargs="$plusargs +skip_reset" ;;
    --unknown-input) plusargs="$plusargs +unknown_input" ;;
    *) echo "FOURSTATE FAIL: unknown option $option"; exit 2 ;;
  esac
done

# RTL files in the order that design.json gives. Icarus skips the concurrent assertions,
# which it cannot run, and keeps the immediate ones.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

rm -f "$work/srsc_fourstate.vvp"
if ! iverilog -g2012 -gsupported-assertions -o "$work/srsc_fourstate.vvp" -s srsc_fourstate_tb \
    tb/fakeram_256x128.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
    "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    $rtl tb/srsc_fourstate_tb.sv \
    > "$work/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/build.log" | head -n 20
  echo "FOURSTATE FAIL: Icarus could not build the RTL (log in $work/build.log)"
  exit 1
fi

vvp -n "$work/srsc_fourstate.vvp" $plusargs > "$work/run.log" 2>&1 || true
verdict=$(grep '^FOURSTATE ' "$work/run.log" | tail -n 1)
if [ -z "$verdict" ]; then
  tail -n 20 "$work/run.log"
  echo "FOURSTATE FAIL: the simulation gave no verdict (log in $work/run.log)"
  exit 1
fi

echo "$verdict"
case "$verdict" in
  "FOURSTATE PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
