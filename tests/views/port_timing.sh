#!/bin/bash
# Port slacks with the hand-off SDCs against the flow's own SDCs, on the level's routed database,
# then once on a spoiled copy that must fail
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
level=${LEVEL:-fdb_replica}
views=${VIEWS:-$BUILD/views}/$level
work=${WORK:-$BUILD/tests_views}/port_timing_$level
base=$BUILD/$level/results/asap7/$level/base
rm -rf "$work"
mkdir -p "$work"
misses=0

# one session: mode, SDC, corner, slack file, and the file to compare with
# Functional mode is read as sign-off reads it, with the test pins held.
slacks() {
  local mode=$1 sdc=$2 corner=$3 out=$4 against=${5:-}
  (cd "$root"
    if [ $mode = func ]; then export FDB_TEST_PINS_HELD=1; fi
    if [ -n "$against" ]; then export FDB_AGAINST=$against; fi
    FDB_VARS=$BUILD/$level/objects/asap7/$level/base/vars.tcl FDB_DB=$base/6_final.odb \
    FDB_SPEF=$base/6_final.spef FDB_SDC=$sdc FDB_CORNER=$corner FDB_SLACKS=$out \
    timeout 20m openroad -exit -no_init -threads 1 tests/views/port_slacks.tcl) > "${out%.txt}.log" 2>&1
}

for mode in func shift; do
  for corner in ss ff; do
    slacks $mode flow/$level/$mode.sdc $corner "$work/flow_${mode}_$corner.txt" &
  done
  wait
  for corner in ss ff; do
    flow=$work/flow_${mode}_$corner.txt
    if [ ! -s "$flow" ]; then
      echo "MISS $mode $corner: the flow's SDC gave no slacks"; misses=$((misses + 1)); continue
    fi
    slacks $mode "$views/${level}_${mode}_$corner.sdc" $corner "$work/views_${mode}_$corner.txt" "$flow" &
  done
  wait
  for corner in ss ff; do
    log=$work/views_${mode}_$corner.log
    if grep -q "^ports: PASS" "$log"; then
      echo "$mode $corner: $(grep -m1 '^ports: [0-9]' "$log")"
    else
      echo "MISS $mode $corner: the hand-off SDC times the ports otherwise"; grep -m5 "FAULT\|Error" "$log"
      misses=$((misses + 1))
    fi
  done
done

# 1 ps more on the late arrival must show as a setup difference
spoiled=$work/${level}_func_ss.sdc
awk '$1 == "set" && $2 == "clk_late" {$3 = sprintf("%.3f", $3 + 1)} {print}' "$views/${level}_func_ss.sdc" > "$spoiled"
if cmp -s "$spoiled" "$views/${level}_func_ss.sdc"; then
  echo "MISS spoiled: no clk_late to change"; misses=$((misses + 1))
else
  slacks func "$spoiled" ss "$work/spoiled.txt" "$work/flow_func_ss.txt"
  if grep -q "^ports: PASS" "$work/spoiled.log" || ! grep -q "^FAULT ports: .* setup slack" "$work/spoiled.log"; then
    echo "MISS spoiled: a late arrival 1 ps off passed"; misses=$((misses + 1))
  else
    echo "refused spoiled: $(grep -m1 '^FAULT ports' "$work/spoiled.log")"
  fi
fi

echo "port timing $level: $misses misses"
exit $((misses > 0))
