#!/bin/bash
# runs the first argument's make targets in turn, then each further argument's targets in turn with those lanes side
# by side; each argument is one quoted list of targets, and each lane's output is printed whole once all have ended
# a lane shares with another lane only what the first list has built, whose stamps then stay as they are
# a stop (TERM, INT or HUP) ends every lane and everything under it before this script ends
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
start=$(date +%s)
status=0
scripts/run_steps.sh $1 > build/ci/lane_0.out 2>&1 &
wait $! || status=1
cat build/ci/lane_0.out
shift
if [ "$status" -ne 0 ]; then
  # the lanes read what the first list builds, and side by side they would build it again at once
  echo "FAIL the first list failed, so its lanes were not run: $*"
  echo "in all: the first list failed, $(echo $* | wc -w) lane steps not run ($(( $(date +%s) - start )) s)"
  exit 1
fi
pids=()
lane=0
for steps in "$@"; do
  lane=$((lane + 1))
  scripts/run_steps.sh $steps > build/ci/lane_$lane.out 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
passed=0
failed=0
for index in $(seq 0 "$lane"); do
  out=build/ci/lane_$index.out
  if [ "$index" -gt 0 ]; then
    echo "lane $index:"
    cat "$out"
  fi
  # the last line of each lane is its count, and a lane without it failed
  if counts=$(tail -1 "$out" | sed -n 's/^\([0-9][0-9]*\) passed, \([0-9][0-9]*\) failed$/\1 \2/p') && [ -n "$counts" ]; then
    passed=$((passed + ${counts% *}))
    failed=$((failed + ${counts#* }))
  else
    echo "FAIL lane $index ended without its count"
    status=1
  fi
done
echo "in all: $passed passed, $failed failed ($(( $(date +%s) - start )) s)"
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
