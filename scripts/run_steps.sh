#!/bin/bash
# runs each make target in turn, logs it, and ends with a count of passed and failed steps
mkdir -p build/ci
passed=0
failed=0
failures=()
for step in "$@"; do
  log=build/ci/$step.log
  start=$(date +%s)
  if make --no-print-directory -j4 "$step" > "$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi
  echo "$result $step ($(( $(date +%s) - start )) s)"
  if [ "$result" = FAIL ]; then
    tail -25 "$log" | sed 's/^/    /'
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
