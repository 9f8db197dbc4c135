#!/bin/bash
# Four-state simulation of fdb_top in Icarus: fails if a control output is unknown after reset.
# Usage: tests/x_check/run.sh [RTL_ROOT]   (default: the checkout's own rtl/)
set -euo pipefail
shopt -s nullglob
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=$root/build/x_check
mkdir -p "$out"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

timeout 300 iverilog -g2012 -o "$out/fdb_x_tb.vvp" -s fdb_x_tb \
  "$rtl/common/fdb_pkg.sv" "$rtl/common/fdb_hash_pkg.sv" \
  $(ls "$rtl"/common/*.sv | grep -v '_pkg\.sv$' || true) \
  "$rtl"/replica/*.sv "$rtl"/central/*.sv "$rtl"/top/*.sv \
  "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram7_256x32.sv" "$cells" \
  "$root/tests/x_check/fdb_x_tb.sv"
timeout 300 vvp -n "$out/fdb_x_tb.vvp" | tee "$out/x_check.log"
grep -q '^X_CHECK PASS' "$out/x_check.log"
