#!/usr/bin/env bash
# The committed cases are exactly what the generator writes
set -eu
cd "$(dirname "$0")/.."
out=build/ci/cases
rm -rf "$out"
mkdir -p "$out"
python3 model/gen_cases.py --out "$out" > /dev/null
diff -rq tests/cases "$out"
echo "cases: the committed cases match the generator"
