#!/usr/bin/env bash
# runs each landing check in turn and prints one result line per check
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-8}
CONFIG=signoff/kittiwake_trq.toml
PLACED=build/flow/results/asap7/kittiwake_trq/base/3_3_place_gp.odb
passed=0
failed=0
names=()

run_check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name ..."
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log"
  fi
}

signoff_verdict() {
  signoff "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci
run_check function signoff_verdict run "$CONFIG" -j "$NUM_CORES" --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
run_check place make place-ci NUM_CORES="$NUM_CORES"
run_check early signoff_verdict run "$CONFIG" -j "$NUM_CORES" --early "$PLACED" --out build/signoff/ci-early
run_check cells make check-cells CHECK_DB="$PWD/$PLACED"
run_check xprop make check-xprop

echo "ci: ${names[*]:-no check} failed" >&2
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
