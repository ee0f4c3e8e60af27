#!/bin/sh
# Runs each named make target, keeps going after a failure, and ends with a count.
mkdir -p build/ci
passed=0
failed=0
failures=""
for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" > "build/ci/$target.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok      $target ($(($(date +%s) - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $target"
    echo "FAILED  $target ($(($(date +%s) - start)) s), last lines of build/ci/$target.log:"
    tail -n 15 "build/ci/$target.log" | sed 's/^/    /'
  fi
done
[ -n "$failures" ] && echo "failed:$failures"
echo "${STEPS_LABEL:-ci}: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
