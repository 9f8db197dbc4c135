#!/usr/bin/env bash
# make signoff: the signoff command at every level, then the project's own checks on the same layouts
set -u
cd "$(dirname "$0")/.."

jobs=${NUM_CORES:-4}
out=build/signoff
mkdir -p "$out"
summary=$out/summary.txt
: >"$summary"
failed=0

check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), see $out/$name.log" | tee -a "$summary"
    tail -n 8 "$out/$name.log" | sed 's/^/    /' | tee -a "$summary"
  fi
}

# A signoff run exits 0 on PASS and OPEN (every miss listed in signoff/pending), and 1 on FAIL.
verdict() {
  local level=$1 threads=$2
  timeout 4h signoff run "signoff/$level.toml" -j "$threads" --out "$out/$level" --record
}

# The partitions' views are built (make partition-views). Their runs of the command go side by
# side with the top's build, a quarter of the cores each, then the top's run.
quarter=$(( (jobs + 3) / 4 ))
check signoff_fdb_replica verdict fdb_replica "$quarter" &
check signoff_fdb_central verdict fdb_central "$quarter" &
check top_views make --no-print-directory -C flow top-views NUM_CORES="$jobs"
wait
check signoff_fdb_top verdict fdb_top "$jobs"

# flat timing and the clock tree across both levels
check flat_timing make --no-print-directory -f scripts/timing.mk flat-timing
check clock_report make --no-print-directory -f scripts/timing.mk clock-report

# scan_en timed in shift mode at every level, and its refused bad input (scan_en held at 1)
check scan_enable make --no-print-directory -f scripts/timing.mk scan-enable
check scan_enable_fails make --no-print-directory -f scripts/timing.mk scan-enable-fails
# the H-tree on M6 and M7 and the update bus's spacing from it, and its refused bad input
check htree_layers make --no-print-directory -f scripts/timing.mk htree-layers
check htree_layers_fails make --no-print-directory -f scripts/timing.mk htree-layers-fails

# targets that the command does not measure
for level in fdb_replica fdb_central fdb_top; do
  check "targets_$level" env ODB="build/$level/results/asap7/$level/base/6_final.odb" \
    timeout 10m openroad -no_init -exit -threads 1 scripts/check_targets.tcl
done
# the top's own drop, bumps to partition pins, standing in for the command's top-level IR figure,
# and its refused bad input (one bump)
check ir_top make --no-print-directory -f scripts/timing.mk ir-top
check ir_top_fails make --no-print-directory -f scripts/timing.mk ir-top-fails
# where the top's grid meets each partition's supply pins, against where the command puts the
# partition's sink (the evidence for the top's 'tool:' IR rows), and its refused bad input
check ir_sinks make --no-print-directory -f scripts/timing.mk ir-sinks
check ir_sinks_fails make --no-print-directory -f scripts/timing.mk ir-sinks-fails
# end to end: the top's share from the stand-in, since sign-off's top figure is a 'tool:' item
check ir_sum python3 scripts/ir_sum.py "$out/fdb_top" u_rep0,u_rep1,u_rep2,u_rep3="$out/fdb_replica" \
  u_central="$out/fdb_central" --top-standin build/ir_top

# proof obligations of the top's setup exception on the scan links, and its two refused bad inputs
check scan_links make --no-print-directory -C tests/scan_links all

# scan shift through every chain of the final netlists
check scan_shift make --no-print-directory -C tests/scan_shift all JOBS="$jobs"

# The partitions' runs went in the background, where their count of failures was lost (make
# signoff at ae4f8f5 said "10 passed, 5 failed" over six FAIL lines), so the summary is counted.
echo
passed=$(grep -c '^PASS' "$summary")
failed=$(grep -c '^FAIL' "$summary")
echo "$passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
