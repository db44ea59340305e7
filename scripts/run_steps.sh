#!/bin/bash
# runs each make target in turn, logs it, and ends with a count of passed and failed steps
# a stop (TERM, INT or HUP) ends the make call and everything under it before this script ends
# every process under this script carries its tag, by which a stop also finds one that has left the tree
export RUN_STOP_TAG=${RUN_STOP_TAG:-$$-$(date +%s)}
stop() {
  trap - TERM INT HUP
  python3 scripts/run_usage.py --stop $$
  echo "stopped"
  exit 143
}
trap stop TERM INT HUP
mkdir -p build/ci
passed=0
failed=0
failures=()
for step in "$@"; do
  log=build/ci/$step.log
  start=$(date +%s)
  # the call runs in the background, so that a stop is taken at once
  make --no-print-directory -j4 "$step" > "$log" 2>&1 &
  if wait $!; then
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
