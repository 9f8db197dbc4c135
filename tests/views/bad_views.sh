#!/bin/bash
# Each case spoils one view in a copy of the replica's (or the top's) views and expects its fault.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
views=$BUILD/views
work=$BUILD/tests_views
layers=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt
rm -rf "$work"
misses=0

# copy of a level's views, large files linked
copy() {
  mkdir -p "$work/$1"
  for file in "$views/$2"/*; do ln -s "$file" "$work/$1/"; done
}

# spoil FILE with a Python expression on its text
spoil() {
  local file=$1 expression=$2
  rm "$file"
  $PYTHON -c "import re, sys; text = open(sys.argv[1]).read(); new = $expression; assert new != text, 'no change'; open(sys.argv[2], 'w').write(new)" \
    "$(readlink -f "$views/${file#$work/*/}")" "$file" || { echo "MISS $case: cannot spoil $file"; misses=$((misses + 1)); }
}

expect() {
  local case=$1 pattern=$2 log=$3
  if [ "$4" -eq 0 ]; then
    echo "MISS $case: the check passed"; misses=$((misses + 1))
  elif ! grep -q -- "$pattern" "$log"; then
    echo "MISS $case: failed without '$pattern'"; misses=$((misses + 1))
  else
    echo "refused $case: $(grep -m1 -- "$pattern" "$log")"
  fi
}

check() {
  local case=$1 level=$2 pattern=$3
  shift 3
  $PYTHON "$root/flow/views/check_views.py" "$layers" "$work/$case/$level" "$level" "$@" > "$work/$case.log" 2>&1
  expect "$case" "$pattern" "$work/$case.log" $?
}

netlist() {
  local case=$1 level=$2 pattern=$3
  (cd "$root" && FDB_VARS=$BUILD/$level/objects/asap7/$level/base/vars.tcl FDB_FOLDER=$work/$case/$level FDB_LEVEL=$level \
    timeout 20m openroad -exit -no_init -threads 1 flow/views/read_netlist.tcl) > "$work/$case.log" 2>&1
  expect "$case" "$pattern" "$work/$case.log" $?
}

level=fdb_replica

# the good copy passes
copy good/$level $level
$PYTHON "$root/flow/views/check_views.py" "$layers" "$work/good/$level" $level > "$work/good.log" 2>&1 \
  || { echo "MISS good: the unspoiled views fail"; misses=$((misses + 1)); }

case=pin_renamed; copy $case/$level $level
spoil "$work/$case/$level/$level.lef" "text.replace('PIN half_i', 'PIN half_x').replace('END half_i', 'END half_x')"
check $case $level "FAULT lef_gds: pin half_x: no label"

case=pin_layer; copy $case/$level $level
spoil "$work/$case/$level/$level.lef" "re.sub(r'(PIN clk\n(?:.*\n){3}\s*LAYER) M5', r'\1 M4', text)"
check $case $level "FAULT lef_gds: pin clk: no M4 shape"

case=lef_size; copy $case/$level $level
spoil "$work/$case/$level/$level.lef" "re.sub(r'SIZE (\S+) BY', 'SIZE 151.2 BY', text, count=1)"
check $case $level "FAULT lef_gds: LEF size 151.2"

case=lib_direction; copy $case/$level $level
spoil "$work/$case/$level/${level}_ff.lib" "re.sub(r'(pin\(\"half_i\"\) \{\s*direction :) input', r'\1 output', text)"
check $case $level "FAULT liberty: ff: pin half_i is output"

case=lib_corner; copy $case/$level $level
spoil "$work/$case/$level/${level}_tt.lib" "re.sub(r'nom_temperature(\s*):.*;', r'nom_temperature\1: 100.0;', text)"
check $case $level "FAULT corners: ${level}_tt.lib: nom_temperature"

case=lib_semicolon; copy $case/$level $level
spoil "$work/$case/$level/${level}_ss.lib" "re.sub(r'(area : [0-9.]+);', r'\1 ', text, count=1)"
check $case $level "FAULT liberty: ${level}_ss.lib: no semicolon after area"

case=lib_supply; copy $case/$level $level
spoil "$work/$case/$level/${level}_ss.lib" "re.sub(r'pg_pin\(\"VDD\"\) \{[^}]*\}', 'pin(\"VDD\") {\n      direction : input;\n    }', text)"
check $case $level "FAULT liberty: ss: Liberty pin VDD (input) is a supply"

case=sdc_helper; copy $case/$level $level
spoil "$work/$case/$level/${level}_shift_ff.sdc" "text.replace('set_propagated_clock', 'source /opt/signoff/sdc.tcl\nset_propagated_clock')"
check $case $level "FAULT sdc: ${level}_shift_ff.sdc sources another file"

case=sdc_early; copy $case/$level $level
spoil "$work/$case/$level/${level}_func_ff.sdc" "re.sub(r'^set clk_early .*\n', '', text, flags=re.M)"
check $case $level "FAULT sdc: ${level}_func_ff.sdc sets the I/O clock's late arrival for \['clk'\] and its early one for \[\]"

case=netlist_cell; copy $case/$level $level
spoil "$work/$case/$level/$level.v" "text.replace('TIEHIx1_ASAP7_75t_L ', 'TIEHIx2_ASAP7_75t_L ', 1)"
netlist $case $level "ORD-2013"

case=sdc_port; copy $case/$level $level
spoil "$work/$case/$level/${level}_budgets.sdc" "text.replace('get_ports key_i*', 'get_ports {key_i* no_such_port}', 1)"
netlist $case $level "FAULT sdc: ${level}_budgets.sdc"

# a partition cell's shape taken out of the assembled top
case=assembly; copy $case/fdb_top fdb_top
for partition in fdb_replica fdb_central; do ln -s "$views/$partition" "$work/$case/$partition"; done
rm "$work/$case/fdb_top/fdb_top.gds"
$PYTHON - "$views/fdb_top/fdb_top.gds" "$work/$case/fdb_top/fdb_top.gds" <<'PY'
import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell("fdb_replica")
index = layout.find_layer(40, 0)
shapes = cell.shapes(index)
shapes.erase(next(iter(shapes.each())))
layout.write(sys.argv[2])
PY
check $case fdb_top "FAULT assembly: fdb_replica: cell fdb_replica differs" fdb_replica fdb_central

echo "bad views: $misses misses"
exit $((misses > 0))
