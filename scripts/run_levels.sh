#!/bin/bash
# the sign-off of several levels side by side
# usage: run_levels.sh RUNS JOBS LEVEL...
# each LEVEL is one argument NAME|AFTER|BUILD STEPS|RUN STEP|CHECK STEPS, with make targets separated by spaces
# a level's build steps (its layout, views and their reading) wait until the level named AFTER has built its own,
# whose results they read, and then run in turn; its sign-off run starts as soon as they have passed and fewer than
# RUNS runs are going, with JOBS cores, measured by run_usage.py; its own checks follow the run
# every step is counted as passed or failed, and a step that cannot start because an earlier one failed counts as
# failed; a stop (TERM, INT or HUP) ends every make call and sign-off run under this script
# the folder of the runner's logs, markers and slots; a second runner beside another needs a folder of its own
OUT=${LEVELS_OUT:-build/levels}
runs=$1
jobs=$2
shift 2
# every process under this script carries its tag, by which a stop also finds one that has left the tree
export RUN_STOP_TAG=${RUN_STOP_TAG:-$$-$(date +%s)}
stop() {
  trap - TERM INT HUP
  python3 scripts/run_usage.py --stop $$
  echo "stopped"
  exit 143
}
trap stop TERM INT HUP
mkdir -p $OUT
rm -rf $OUT/*.built $OUT/*.failed $OUT/*.count $OUT/slot.*

# a slot for a sign-off run: the first of RUNS folders that this level makes, since mkdir is atomic
take_slot() {
  local slot
  while true; do
    for slot in $(seq 1 $runs); do
      if mkdir $OUT/slot.$slot 2> /dev/null; then
        echo $slot
        return
      fi
    done
    sleep 10 &
    wait $!
  done
}

# one step: make TARGET [VARIABLES], logged to $OUT/TARGET.log, with its result printed under the level's name
step() {
  local name=$1 target=$2 start=$(date +%s)
  shift 2
  make --no-print-directory -j4 "$target" "$@" > $OUT/$target.log 2>&1 &
  if wait $!; then
    echo "PASS $name: $target ($(( $(date +%s) - start )) s)"
    return 0
  fi
  echo "FAIL $name: $target ($(( $(date +%s) - start )) s)"
  tail -25 $OUT/$target.log | sed "s/^/    $name: /"
  return 1
}

level() {
  local name after build run checks passed=0 failed=0 ready=1 target
  IFS='|' read -r name after build run checks <<< "$1"
  if [ -n "$after" ]; then
    while [ ! -e $OUT/$after.built ] && [ ! -e $OUT/$after.failed ]; do
      sleep 10 &
      wait $!
    done
    if [ -e $OUT/$after.failed ]; then
      echo "FAIL $name: $after did not build its layout and views"
      ready=0
    fi
  fi
  for target in $build; do
    if [ $ready -eq 1 ] && step $name $target; then
      passed=$((passed + 1))
    else
      [ $ready -eq 1 ] || echo "FAIL $name: $target not run"
      ready=0
      failed=$((failed + 1))
    fi
  done
  if [ $ready -eq 1 ]; then
    touch $OUT/$name.built
    slot=$(take_slot)
    start=$(date +%s)
    python3 scripts/run_usage.py --output $OUT/$name.usage.tsv --interval 10 -- \
      make --no-print-directory $run SIGNOFF_JOBS=$jobs > $OUT/$run.log 2>&1 &
    if wait $!; then
      echo "PASS $name: $run ($(( $(date +%s) - start )) s)"
      passed=$((passed + 1))
    else
      echo "FAIL $name: $run ($(( $(date +%s) - start )) s)"
      grep -E '^(FAIL|ERROR) ' $OUT/$run.log | sed "s/^/    $name: /"
      failed=$((failed + 1))
    fi
    rmdir $OUT/slot.$slot
    grep -h '^SIGNOFF\|^usage:' $OUT/$run.log | sed "s/^/    $name: /"
    for target in $checks; do
      if step $name $target; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
    done
  else
    touch $OUT/$name.failed
    for target in $run $checks; do
      echo "FAIL $name: $target not run"
      failed=$((failed + 1))
    done
  fi
  echo "$passed $failed" > $OUT/$name.count
}

start=$(date +%s)
names=()
for spec in "$@"; do
  names+=("${spec%%|*}")
done
specs=()
for spec in "$@"; do
  IFS='|' read -r name after rest <<< "$spec"
  if [ -n "$after" ] && ! printf '%s\n' "${names[@]}" | grep -qxF "$after"; then
    echo "note: $name follows $after, which this call leaves out, and starts at once"
    spec="$name||$rest"
  fi
  specs+=("$spec")
done
# a level waits only for a level of this call; one that follows a level left out of the call builds what it reads
# itself, in its own steps
for spec in "${specs[@]}"; do
  level "$spec" &
done
wait
passed=0
failed=0
for name in "${names[@]}"; do
  if [ -f $OUT/$name.count ]; then
    read -r p f < $OUT/$name.count
    echo "$name: $p passed, $f failed"
    passed=$((passed + p))
    failed=$((failed + f))
  else
    echo "FAIL $name: the level ended without its count"
    failed=$((failed + 1))
  fi
done
echo "in all: $passed passed, $failed failed ($(( $(date +%s) - start )) s)"
[ "$failed" -eq 0 ]
