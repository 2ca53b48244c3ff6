#!/usr/bin/env bash
# The checks that every landing runs. The bench with mutants and the flow run side by side.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $1"
  else
    failed=$((failed + 1))
    failures+=("$1")
    echo "ci: FAIL $1 (exit $2, log build/ci/$1.log)"
  fi
}

run() {
  local name=$1
  shift
  "$@" > "build/ci/$name.log" 2>&1
  record "$name" $?
}

# Bench, mutants and the flow in the background
signoff run signoff/srsc.toml -j 6 --only lock,design,bench,coverage,mutants --out build/ci/signoff > build/ci/signoff.log 2>&1 &
signoff_pid=$!
make --no-print-directory flow-ci > build/ci/flow.log 2>&1 &
flow_pid=$!

run model make --no-print-directory model-test
run cases scripts/check_cases.sh
run fourstate scripts/fourstate.sh

wait $signoff_pid
record signoff $?
tail -n 30 build/ci/signoff.log

wait $flow_pid
flow_status=$?
record flow $flow_status
tail -n 20 build/ci/flow.log

if [ $flow_status -eq 0 ]; then
  run early make --no-print-directory early EARLY_ODB=build/flow/results/asap7/srsc/base/3_3_place_gp.odb
  tail -n 30 build/ci/early.log
  run floorplan make --no-print-directory floorplan-check FLOW_CHECK_ODB=3_3_place_gp.odb
  tail -n 20 build/ci/floorplan.log
else
  record early 1
  record floorplan 1
fi

for name in "${failures[@]}"; do
  echo "---- $name"
  tail -n 15 "build/ci/$name.log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
