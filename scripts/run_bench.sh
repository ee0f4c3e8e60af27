#!/bin/sh
# Runs the bench build in $1 once for each run of designs/engine.json, or for
# each test named after it.
build=$1
shift
if [ $# -gt 0 ]; then
  runs=$(for test in "$@"; do echo "+test=$test"; done)
else
  runs=$(python3 -c 'import json; print("\n".join(json.load(open("designs/engine.json"))["bench"]["plusargs"]))')
fi
passed=0
failed=0
echo "$runs" | {
  while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$build/$name.log
    # shellcheck disable=SC2086
    if timeout 120 "$build/Vmce_tb" $plusargs +period_ns=7.518 > "$log" 2>&1 \
      && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q '^BENCH FAIL' "$log"; then
      passed=$((passed + 1))
      echo "PASS $name $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    else
      failed=$((failed + 1))
      echo "FAIL $name (first errors of $log)"
      grep -E 'FAIL|Error|error' "$log" | head -n 5
    fi
  done
  echo "bench: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
