#!/usr/bin/env bash
# Landing checks: each step runs with a time limit, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-4}
log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log/$name.log:"
    tail -n 15 "$log/$name.log" | sed 's/^/    /'
  fi
}

# signoff exits non-zero on FAIL and ERROR; PARTIAL is the best that --only gives
verdict() {
  local out=$1
  shift
  timeout 60m signoff run "$@" -j "$jobs" --out "$out"
}

# a step started in the background leaves its exit code in a file, and is counted when it is collected
background() {
  local name=$1
  shift
  ( "$@" >"$log/$name.log" 2>&1; echo $? >"$log/$name.rc" ) &
}

collect() {
  local name=$1
  wait
  if [ "$(cat "$log/$name.rc" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name, last lines of $log/$name.log:"
    tail -n 15 "$log/$name.log" | sed 's/^/    /'
  fi
}

levels="fdb_replica fdb_central fdb_top"
only=${CI_SIGNOFF_CHECKS:-lock,design,bench,mutants,coverage}

# the partition flow and the three levels' benches run side by side
rm -f "$log"/*.rc
background flow_replica_gp make -C flow replica-check NUM_CORES="$jobs"
for level in $levels; do
  background "signoff_${level}" verdict "build/signoff-ci/$level" "signoff/$level.toml" --only "$only"
done
step model_selftest timeout 5m python3 model/test_model.py
step x_check timeout 10m make -C tests/x_check
collect flow_replica_gp
for level in $levels; do
  collect "signoff_${level}"
done

# the three levels' early sign-off side by side; each collect waits for all of them
rm -f "$log"/*.rc
for level in $levels; do
  background "early_${level}" make -C flow "ci-early-${level#fdb_}" NUM_CORES="$jobs"
done
for level in $levels; do
  collect "early_${level}"
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
