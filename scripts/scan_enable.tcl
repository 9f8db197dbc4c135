# scan_en in shift mode at one level and corner: every scan flop's SE pin, and at the top every
# partition's scan_en pin, is the end of a setup and a hold check from the scan_en port, and no
# such check fails (sta -no_init -exit; FDB_LEVEL, FDB_CORNER ss or ff, FDB_SCAN_OUT)
#
# The level's final netlist, its SPEF and its shift-mode SDC (FDB_SCAN_SDC to read another); the top
# reads the partitions by their Liberty views at the corner, as sign-off does. A constant on
# scan_en (case analysis) leaves the SE pins untimed, which fails here. Writes summary.txt with
# key = value lines and a verdict; exits 1 on FAIL or on an input that cannot be read.

set root [file dirname [file dirname [file normalize [info script]]]]
set started [clock seconds]

source [file join $root scripts run_summary.tcl]

set level [setting FDB_LEVEL fdb_top]
set corner [string tolower [setting FDB_CORNER ss]]
if {$level ni {fdb_replica fdb_central fdb_top} || $corner ni {ss ff}} {
  error "FDB_LEVEL must be fdb_replica, fdb_central or fdb_top and FDB_CORNER ss or ff, not $level and $corner"
}
set out [setting FDB_SCAN_OUT $root/build/scan_enable/${level}_$corner]
file mkdir $out
record level $level
record corner $corner

set results $root/build/$level/results/asap7/$level/base
set netlist [setting FDB_SCAN_NETLIST $results/6_final.v]
set spef [setting FDB_SCAN_SPEF $results/6_final.spef]
set sdc [setting FDB_SCAN_SDC $root/flow/$level/shift.sdc]
source $root/scripts/corner_libraries.tcl
set libraries [corner_libraries [setting FLOW_HOME /opt/orfs/flow] $corner]
if {$level eq "fdb_top"} {
  foreach partition {fdb_replica fdb_central} {
    lappend libraries $root/build/$partition/${partition}_$corner.lib
  }
}
set missing {}
foreach file [list $netlist $spef $sdc {*}$libraries] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  record missing [join $missing " "]
  finish ERROR
}
record sdc $sdc

foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $level
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the level's scan flops' SE pins, and at the top the partitions' scan_en pins
set ends {}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[string match SDFH* $ref]} {
    lappend ends [get_full_name $cell]/SE
  } elseif {$ref in {fdb_replica fdb_central}} {
    lappend ends [get_full_name $cell]/scan_en
  }
}
record scan_enable_ends [llength $ends]
if {![llength $ends]} {
  finish ERROR
}
set ends [lsort -unique $ends]

if {[llength [get_ports -quiet scan_en]] != 1} {
  record missing "scan_en port"
  finish ERROR
}

# One path to each end for setup and one for hold; an end without one is untimed.
set failed 0
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set timed {}
  set worst ""
  set violating 0
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    dict set timed $end $slack
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr violating
    }
  }
  set untimed {}
  foreach end $ends {
    if {![dict exists $timed $end]} {
      lappend untimed $end
    }
  }
  record ${check}_timed_ends [expr {[llength $ends] - [llength $untimed]}]
  record ${check}_untimed_ends [llength $untimed]
  foreach end [lrange $untimed 0 4] {
    puts "untimed for $check: $end"
  }
  record ${check}_worst_slack_ps [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
  record ${check}_violating_ends $violating
  if {[llength $untimed] || $violating} {
    set failed 1
  }
  if {[llength $paths]} {
    sta::set_report_path_format full_clock_expanded
    sta::redirect_file_begin $out/${check}_worst.rpt
    sta::report_path_ends [lrange $paths 0 0]
    sta::redirect_file_end
  }
}
finish [expr {$failed ? "FAIL" : "PASS"}]
