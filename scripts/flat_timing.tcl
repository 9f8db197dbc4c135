# Flat timing of fdb_top across the top and its partitions, one corner and mode per sta session

set root [file dirname [file dirname [file normalize [info script]]]]
set started [clock seconds]

source [file join $root scripts run_summary.tcl]

# Corner and mode
set corner [string tolower [setting FDB_FLAT_CORNER ss]]
set mode [setting FDB_FLAT_MODE func]
if {$corner ni {ss ff} || $mode ni {func shift}} {
  error "FDB_FLAT_CORNER must be ss or ff and FDB_FLAT_MODE func or shift, not $corner and $mode"
}
set out [setting FDB_FLAT_OUT $root/build/flat/${mode}_$corner]
file mkdir $out
record corner $corner
record mode $mode

# Inputs
set results $root/build/%1\$s/results/asap7/%1\$s/base
set top_netlist [setting FDB_TOP_NETLIST [format $results/6_final.v fdb_top]]
set top_spef [setting FDB_TOP_SPEF [format $results/6_final.spef fdb_top]]
set replica_netlist [setting FDB_REPLICA_NETLIST [format $results/6_final.v fdb_replica]]
set replica_spef [setting FDB_REPLICA_SPEF [format $results/6_final.spef fdb_replica]]
set central_netlist [setting FDB_CENTRAL_NETLIST [format $results/6_final.v fdb_central]]
set central_spef [setting FDB_CENTRAL_SPEF [format $results/6_final.spef fdb_central]]
set sdc [setting FDB_FLAT_SDC $root/flow/fdb_top/$mode.sdc]

# Liberty of the corner
source $root/scripts/corner_libraries.tcl
set libraries [corner_libraries [setting FLOW_HOME /opt/orfs/flow] $corner]

# Missing parasitics are allowed only by FDB_FLAT_ALLOW_NO_SPEF=1, for runs on databases that are
# not routed yet. Such a run never passes.
set allow_no_spef [expr {[setting FDB_FLAT_ALLOW_NO_SPEF 0] eq "1"}]
set missing {}
foreach file [list $top_netlist $replica_netlist $central_netlist $sdc {*}$libraries] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
set spef_missing 0
foreach file [list $top_spef $replica_spef $central_spef] {
  if {![file readable $file]} {
    if {$allow_no_spef} {
      incr spef_missing
      puts "warning: no parasitics from $file"
    } else {
      lappend missing $file
    }
  }
}
if {[llength $missing]} {
  record missing [join $missing " "]
  finish ERROR 1
}

foreach library $libraries {
  read_liberty $library
}

# Link
read_verilog $top_netlist
read_verilog $replica_netlist
read_verilog $central_netlist
link_design fdb_top

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in {fdb_replica fdb_central}} {
    lappend partitions [get_full_name $cell] [get_property $cell ref_name]
  }
}
record partitions [join [dict keys $partitions] ,]

# level of a pin: its partition instance, or top
proc level {pin} {
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  if {$first ne $name && [dict exists $::partitions $first]} {
    return $first
  }
  return top
}

# Every leaf cell needs a Liberty view. A module that no netlist defines is linked as an empty
# black box, so a partition without its netlist shows up here too.
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[$cell liberty_cell] eq "NULL"} {
    lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
foreach name [dict keys $partitions] {
  if {[get_property [get_cells $name] is_hierarchical] && [llength [get_cells -quiet $name/*]] == 0} {
    lappend black_boxes "$name ([dict get $partitions $name], empty)"
  }
}
record black_boxes [llength $black_boxes]
if {[llength $black_boxes]} {
  foreach box [lrange $black_boxes 0 19] {
    puts "black box: $box"
  }
  finish ERROR 1
}

# Parasitics: the top's own, then each partition's under its instance
set spef_files [list $top_spef {}]
dict for {name module} $partitions {
  lappend spef_files [expr {$module eq "fdb_replica" ? $replica_spef : $central_spef}] $name
}
foreach {file path} $spef_files {
  if {![file readable $file]} {
    continue
  }
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# Drivers without a load (CTS dummy loads, spare tie cells, unused inputs) have no wire and are
# left out. A few loaded drivers may still stand without parasitics, so they are listed and
# counted, and more than five means that a SPEF did not fit its netlist.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  if {[llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
set file [open $out/annotation.rpt w]
puts $file "Loaded drivers without parasitics: [llength $unannotated]"
puts $file [join $unannotated \n]
puts $file "Drivers without a load: $unloaded\n"
puts -nonewline $file $annotation
close $file
record spef_files_missing $spef_missing
record unannotated_drivers [llength $unannotated]
record partially_unannotated_drivers $partial
record unloaded_drivers $unloaded
if {!$spef_missing && [llength $unannotated] + $partial > 5} {
  puts "more than 5 drivers without parasitics, see $out/annotation.rpt"
  finish ERROR 1
}

puts "loaded: [expr {[clock seconds] - $started}] s"

# Constraints of the mode, against the built trees
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::env(FDB_TEST_PINS_HELD) 1
} else {
  unset -nocomplain ::env(FDB_TEST_PINS_HELD)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# In shift the SDC holds test_mode at 1, and OpenSTA passes no rising edge through an ICG whose
# test enable is constant 1, so every gated register would go untimed. test_mode drives only the
# gates' test enables, so it is freed here and the gates pass the clock as they do on the tester.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# Every register must see a clock edge, or its paths are not timed at all.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e9} {
    lappend unclocked [get_full_name $pin]
  }
}
record unclocked_registers [llength $unclocked]
foreach name [lrange $unclocked 0 9] {
  puts "no clock at $name"
}

if {[info exists ::fdb_flat_load_only]} {
  return
}

# Paths that cross a partition boundary pass through one of its pins. They judge the partition port
# budgets, so they get a summary and a report of their own.
set boundary {}
foreach name [dict keys $partitions] {
  lappend boundary {*}[get_pins $name/*]
}

proc report_ends {ends file} {
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 1
  sta::redirect_file_begin $file
  sta::report_path_ends $ends
  sta::redirect_file_end
}

set violations 0
foreach {check delay} {setup max hold min} {
  puts "$check: [expr {[clock seconds] - $started}] s"
  set ends [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  report_ends [lrange $ends 0 19] $out/${check}_worst.rpt
  record ${check}_worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
  record ${check}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
  set count [sta::endpoint_violation_count $delay]
  record ${check}_violating_endpoints $count
  incr violations $count

  # crossing paths
  puts "$check across partitions: [expr {[clock seconds] - $started}] s"
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  report_ends [lrange $ends 0 19] $out/${check}_crossing_worst.rpt
  set violators 0
  set total 0.0
  set pairs {}
  foreach end $ends {
    set slack [get_property $end slack]
    set pair "[level [get_property $end startpoint]] to [level [get_property $end endpoint]]"
    if {![dict exists $pairs $pair]} {
      dict set pairs $pair [list 0 0 $slack]
    }
    lassign [dict get $pairs $pair] count failing worst
    if {$slack < 0} {
      incr violators
      incr failing
      set total [expr {$total + $slack}]
    }
    dict set pairs $pair [list [incr count] $failing $worst]
  }
  record ${check}_crossing_worst_slack_ps [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
  record ${check}_crossing_tns_ps [format %.1f $total]
  record ${check}_crossing_violating_endpoints $violators
  record ${check}_crossing_endpoints [llength $ends]
  set file [open $out/${check}_crossing_pairs.rpt w]
  puts $file [format "%-24s %9s %9s %10s" "$check from to" endpoints violating "worst ps"]
  foreach pair [lsort [dict keys $pairs]] {
    puts $file [format "%-24s %9d %9d %10.1f" $pair {*}[dict get $pairs $pair]]
  }
  close $file
}

if {$spef_missing || $violations || [llength $unclocked]} {
  finish FAIL 0
}
finish PASS 0
