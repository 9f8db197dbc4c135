# Partition abstract at one corner (FDB_VARS, FDB_DB, FDB_SPEF, FDB_SDC, FDB_CORNER, FDB_LIBS, FDB_OUT)

source $env(FDB_VARS)
source $env(PLATFORM_TCL)
foreach variable $env(FDB_LIBS) {
  foreach lib $env($variable) {
    read_liberty $lib
  }
}
read_db $env(FDB_DB)
set design [[ord::get_db_block] getName]

# The mode's SDC without set_driving_cell. write_timing_model would count the driver into every
# input arc (25 ps), and the top adds its own driver on top of that.
set file [open $env(FDB_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $file] {}]
close $file
set sdc [file join $env(FDB_OUT) ${design}_abstract.sdc]
set file [open $sdc w]
puts -nonewline $file $constraints
close $file
set env(FDB_ABSTRACT) 1
if {[odb::dbBoolProperty_find [ord::get_db_block] fdb_clock_tree_built] ne "NULL"} {
  set ::clock_tree_built 1
}
read_sdc $sdc

source $env(SET_RC_TCL)
if {[info exists env(FDB_SPEF)]} {
  read_spef $env(FDB_SPEF)
} else {
  estimate_parasitics -placement
}

# Mean insertion delay over the register and SRAM clock pins, which the top's station trees
# are built to
set total 0.0
set count 0
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */clk]] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set file [open [file join $env(FDB_OUT) ${design}_insertion_$env(FDB_CORNER).txt] w]
puts $file [format "%.1f %d" [expr {$total / $count}] $count]
close $file

# The model would otherwise carry the clock's source latency.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$env(FDB_CORNER) \
  [file join $env(FDB_OUT) ${design}_$env(FDB_CORNER).lib]

if {$env(FDB_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $env(FDB_OUT) $design.lef]
}
