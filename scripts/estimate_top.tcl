# Netlist and placement-estimated SPEF of a top database before detailed routing, so that
# scripts/flat_timing.tcl and scripts/clock_report.tcl can read a top that has no extracted SPEF yet
# (FDB_TOP_NETLIST and FDB_TOP_SPEF). Figures from it are estimates and are named so.
#   DB=...odb OUT=prefix EXTRA_LIBS="partition SS Liberty views" openroad -exit -no_init estimate_top.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                  OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}
if {![file readable $::env(DB)]} {
  error "estimate_top: cannot read $::env(DB)"
}
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUT).v
estimate_parasitics -placement -spef_file $::env(OUT).spef
