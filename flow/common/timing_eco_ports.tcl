# Extraction and port path slacks in a session of one corner, for flow/common/timing_eco.tcl

foreach file $::env(FDB_VT_LIBS) {
  read_liberty $file
}
read_db $::env(FDB_VT_DB)

if {$::env(FDB_VT_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(FDB_VT_SPEF)
}
if {![info exists ::env(FDB_VT_PORTS)]} {
  exit
}
read_spef $::env(FDB_VT_SPEF)

# as sign-off reads the mode's SDC
set ::clock_tree_built 1
set ::env(FDB_TEST_PINS_HELD) 1
read_sdc $::env(FDB_SDC_FILE)
set_propagated_clock [all_clocks]

# worst path from each input port and into each output port
set out [open $::env(FDB_VT_PORTS) w]
foreach side {max min} {
  foreach {direction query} [list in [list -from [all_inputs]] out [list -to [all_outputs]]] {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 \
                    -endpoint_path_count 1 {*}$query] {
      if {$direction eq "in"} {
        set port [get_full_name [get_property $path startpoint]]
        set clock [get_property $path startpoint_clock]
      } else {
        set port [get_full_name [get_property $path endpoint]]
        set clock [get_property $path endpoint_clock]
      }
      puts $out [list $side $direction $port [get_name $clock] [get_property $path slack]]
    }
  }
}
close $out
