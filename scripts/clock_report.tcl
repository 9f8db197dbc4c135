# Clock tap arrival, insertion delay and skew of fdb_top across the top and its partitions

# The tree is measured under the functional constraints.
set corner ss
if {[info exists ::env(FDB_FLAT_CORNER)]} {
  set corner [string tolower $::env(FDB_FLAT_CORNER)]
}
set ::env(FDB_FLAT_MODE) func
set ::env(FDB_FLAT_OUT) [file dirname [file dirname [file normalize [info script]]]]/build/flat/clock_$corner
if {[info exists ::env(FDB_CLOCK_OUT)]} {
  set ::env(FDB_FLAT_OUT) $::env(FDB_CLOCK_OUT)
}
set fdb_flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# The tap spread, insertion and skew limits are the specification's, and the partition and station
# limits come from the clock tree design. An environment setting can only tighten a limit, so a
# failing run can be shown on purpose.
proc limit {name value} {
  return [expr {min($value, [setting $name $value])}]
}
set tap_spread_limit [limit FDB_CLOCK_MAX_TAP_SPREAD_PS 20]
set insertion_limit [limit FDB_CLOCK_MAX_INSERTION_PS 595]
set skew_limit [limit FDB_CLOCK_MAX_SKEW_PS 100]
set mismatch_limit [limit FDB_CLOCK_MAX_PARTITION_MISMATCH_PS 15]
set station_limit [limit FDB_CLOCK_MAX_STATION_OFFSET_PS 20]

set failures {}
proc check {name value limit} {
  if {$value > $limit} {
    lappend ::failures $name
    puts [format "%s: %.1f ps is over %.1f ps" $name $value $limit]
  }
}

proc require {name count} {
  record $name $count
  if {$count == 0} {
    lappend ::failures $name
    puts "$name: nothing measured"
  }
}

# Rise arrival from the clock port, propagated; none for a pin that the clock does not reach.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e9} {
    return ""
  }
  return $time
}

proc ps {time} {
  return [format %.1f $time]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# H-tree taps
# A partition's clock pin is hierarchical and has no arrival of its own, so its tap is read at
# the first cell inside that the pin drives (the root of the partition's tree).
set taps {}
foreach name [dict keys $partitions] {
  set times {}
  foreach pin [get_fanout -from [get_pins $name/clk] -flat -pin_levels 1] {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times]} {
    dict set taps $name [tcl::mathfunc::min {*}$times]
    record tap_${name}_ps [ps [dict get $taps $name]]
  }
}
require taps [dict size $taps]
if {[dict size $taps] != [dict size $partitions]} {
  lappend failures taps
}
if {[dict size $taps]} {
  set spread [expr {[tcl::mathfunc::max {*}[dict values $taps]] - [tcl::mathfunc::min {*}[dict values $taps]]}]
  record tap_spread_ps [ps $spread]
  check tap_spread $spread $tap_spread_limit
}

# Sinks of clk: every register and SRAM clock pin of every level. Clock gates are not sinks and
# all_registers leaves them out.
set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
foreach cell $srams {
  set pin [get_pins [get_full_name $cell]/clk]
  dict set sinks [get_full_name $pin] $pin
}
require sram_clock_pins [llength $srams]

set arrivals {}
set unreached {}
set file [open $out/clk_arrivals.txt w]
dict for {name pin} $sinks {
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unreached $name
    continue
  }
  dict lappend arrivals [level $pin] $time
  puts $file "[ps $time] $name"
}
close $file
record clk_sinks_unreached [llength $unreached]
foreach name [lrange $unreached 0 9] {
  puts "no clk arrival at $name"
}
if {[llength $unreached]} {
  lappend failures clk_sinks_unreached
}

set sram_times {}
foreach cell $srams {
  set time [arrival [get_pins [get_full_name $cell]/clk]]
  if {$time ne ""} {
    lappend sram_times $time
  }
}
if {[llength $sram_times]} {
  record sram_insertion_mean_ps [ps [mean $sram_times]]
  record sram_insertion_max_ps [ps [tcl::mathfunc::max {*}$sram_times]]
}

set all [concat {*}[dict values $arrivals]]
require clk_sinks [llength $all]
if {[llength $all]} {
  set latest [tcl::mathfunc::max {*}$all]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$all]}]
  record clk_insertion_max_ps [ps $latest]
  record clk_insertion_mean_ps [ps [mean $all]]
  record clk_insertion_min_ps [ps [tcl::mathfunc::min {*}$all]]
  record clk_skew_ps [ps $skew]
  check clk_insertion $latest $insertion_limit
  check clk_skew $skew $skew_limit
}

# Insertion per level. The partitions' means must agree with each other.
set partition_means {}
foreach name [list top {*}[dict keys $partitions]] {
  if {![dict exists $arrivals $name]} {
    require ${name}_sinks 0
    continue
  }
  set times [dict get $arrivals $name]
  set average [mean $times]
  if {$name ne "top"} {
    dict set partition_means $name $average
  }
  record ${name}_sinks [llength $times]
  record ${name}_insertion_mean_ps [ps $average]
  record ${name}_insertion_max_ps [ps [tcl::mathfunc::max {*}$times]]
  record ${name}_skew_ps [ps [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
if {[dict size $partition_means]} {
  set mismatch [expr {[tcl::mathfunc::max {*}[dict values $partition_means]] - [tcl::mathfunc::min {*}[dict values $partition_means]]}]
  record partition_mean_mismatch_ps [ps $mismatch]
  check partition_mean_mismatch $mismatch $mismatch_limit
}

# Top stations against the partition that they feed
# A station is a top register that starts a path into a partition's input. Its local tree hangs
# from that partition's tap and is built to the partition's insertion, so the offset is taken
# against the partition's mean.
set worst_offset 0.0
set stations 0
dict for {name average} $partition_means {
  set inputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "$name/clk"} {
      lappend inputs $pin
    }
  }
  set times {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    set pin_name [get_full_name $pin]
    if {[level $pin] eq "top" && [dict exists $sinks $pin_name]} {
      set time [arrival $pin]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {![llength $times]} {
    continue
  }
  set offset [expr {max([tcl::mathfunc::max {*}$times] - $average, $average - [tcl::mathfunc::min {*}$times])}]
  set worst_offset [expr {max($worst_offset, $offset)}]
  incr stations [llength $times]
  record ${name}_stations [llength $times]
  record ${name}_station_mean_ps [ps [mean $times]]
  record ${name}_station_offset_ps [ps $offset]
}
require stations $stations
record station_offset_ps [ps $worst_offset]
check station_offset $worst_offset $station_limit

# ring_clk has its own tree in the ring node and is kept out of clk's figures.
set ring {}
foreach pin [all_registers -clock [get_clocks ring_clk] -clock_pins] {
  set time [arrival $pin]
  if {$time ne ""} {
    lappend ring $time
  }
}
require ring_clk_sinks [llength $ring]
if {[llength $ring]} {
  set latest [tcl::mathfunc::max {*}$ring]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$ring]}]
  record ring_clk_insertion_max_ps [ps $latest]
  record ring_clk_insertion_mean_ps [ps [mean $ring]]
  record ring_clk_skew_ps [ps $skew]
  check ring_clk_insertion $latest $insertion_limit
  check ring_clk_skew $skew $skew_limit
}

record limits_ps "tap spread $tap_spread_limit, insertion $insertion_limit, skew $skew_limit, partition means $mismatch_limit, stations $station_limit"
record failed [expr {[llength $failures] ? [join $failures ,] : "none"}]
if {$spef_missing || [llength $failures]} {
  finish FAIL 1
}
finish PASS 0
