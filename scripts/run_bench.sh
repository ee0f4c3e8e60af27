#!/bin/sh
# Runs the bench build in $1 once for each test named after it.
build=$1
shift
passed=0
failed=0
for test in "$@"; do
  log=$build/$test.log
  if timeout 120 "$build/Vmce_tb" +test="$test" +period_ns=7.518 > "$log" 2>&1 \
    && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS $test $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL $test (last lines of $log)"
    grep -E 'FAIL|Error|error' "$log" | head -n 5
  fi
done
echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
