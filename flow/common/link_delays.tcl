# Top wire delay of every partition link, read flat from a routed top (sta, one corner a session)

# The flat load is scripts/flat_timing.tcl's own. FDB_LINK_OUT names the table that this writes:
# one line a partition pin, with the driving and receiving pins, the top's part of the path (wires
# and any top repeaters, from the driving leaf pin to the receiving leaf pin), the load that the
# driver sees and the clock arrivals at both ends.
if {![info exists ::partitions]} {
  set ::fdb_flat_load_only 1
  source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] scripts flat_timing.tcl]
}

proc leaf_pins {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf]} {
      lappend pins $other
    }
  }
  $iterator finish
  return $pins
}

proc arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$::link_delay eq "min"} {
    set rise [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_min_fall]
  }
  return [list $rise $fall]
}

# total load on a net, from report_net
proc load_of {net} {
  set text [sta::redirect_string_begin; report_net -digits 2 [get_full_name $net]; sta::redirect_string_end]
  if {[regexp {Total capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} $text -> value]} {
    return $value
  }
  return -1
}

# mean clock arrival at each partition's registers
set means {}
dict for {name module} $partitions {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet $name/*/CLK] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e9} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  dict set means $name [expr {$count ? $total / $count : 0.0}]
}

set ::link_delay [setting FDB_LINK_DELAY max]
set file [open [setting FDB_LINK_OUT $out/links.txt] w]
puts $file "# pin driver receiver top_ps load_ff driver_clock_ps receiver_clock_ps ($corner, $::link_delay)"
dict for {name module} $partitions {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set leaves [leaf_pins $pin]
    set driver ""
    set loads {}
    foreach leaf $leaves {
      if {[get_property $leaf direction] eq "output"} {
        set driver $leaf
      } else {
        lappend loads $leaf
      }
    }
    if {$driver eq ""} {
      continue
    }

    # Follow the top's buffers and gates to the next register or partition pin.
    set frontier $loads
    set ends {}
    for {set step 0} {$step < 8 && [llength $frontier]} {incr step} {
      set next {}
      foreach load $frontier {
        set cell [get_cells -of_objects $load]
        set ref [get_property $cell ref_name]
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[level $load] eq "top" && $clock_pin eq "" && ![string match *CLK* [get_full_name $load]]} {
          set output [get_pins -of_objects $cell -filter "direction == output"]
          foreach leaf [leaf_pins $output] {
            if {[get_property $leaf direction] ne "output"} {
              lappend next $leaf
            }
          }
        } else {
          lappend ends $load
        }
      }
      set frontier $next
    }

    if {[catch {
    lassign [arrival $driver] driver_rise driver_fall
    set load_ff [load_of [get_nets -of_objects $driver]]
    foreach end $ends {
      lassign [arrival $end] end_rise end_fall
      set top [expr {max($end_rise - $driver_rise, $end_fall - $driver_fall)}]
      if {$::link_delay eq "min"} {
        set top [expr {min($end_rise - $driver_rise, $end_fall - $driver_fall)}]
      }
      set receiver [level $end]
      set receiver_clock [expr {$receiver eq "top" ? [get_property [get_pins [get_full_name [get_cells -of_objects $end]]/CLK] arrival_max_rise] : [dict get $means $receiver]}]
      puts $file [format "%s %s %s %.1f %.2f %.1f %.1f" [get_full_name $pin] [get_full_name $driver] \
        [get_full_name $end] $top $load_ff [dict get $means $name] $receiver_clock]
    }
    } message]} { puts "ERR [get_full_name $pin]: $message" }
  }
}
# Inputs that the top drives: from the top's last leaf driver, with the top's own clock-to-output
# counted in from the mean arrival at the receiving partition's registers.
dict for {name module} $partitions {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set driver ""
    set ends {}
    foreach leaf [leaf_pins $pin] {
      if {[get_property $leaf direction] eq "output"} {
        set driver $leaf
      } elseif {[level $leaf] eq $name} {
        lappend ends $leaf
      }
    }
    if {$driver eq "" || [level $driver] ne "top"} {
      continue
    }
    if {[catch {
      set load_ff [load_of [get_nets -of_objects $driver]]
      foreach end $ends {
        lassign [arrival $end] end_rise end_fall
        set seen [expr {$::link_delay eq "min" ? min($end_rise, $end_fall) : max($end_rise, $end_fall)}]
        set seen [expr {$seen - [dict get $means $name]}]
        puts $file [format "%s %s %s %.1f %.2f top %.1f" [get_full_name $pin] [get_full_name $driver] \
          [get_full_name $end] $seen $load_ff [dict get $means $name]]
      }
    } message]} {
      puts "ERR [get_full_name $pin]: $message"
    }
  }
}
close $file
