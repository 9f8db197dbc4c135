# Pins by edge, centred within PINS_<EDGE>_SPAN_UM; ports named for no edge go south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc centred {low high span} {
  if {$span eq "" || $span >= $high - $low} {
    return [format "%.3f-%.3f" $low $high]
  }
  set middle [expr {($low + $high) / 2.0}]
  return [format "%.3f-%.3f" [expr {$middle - $span / 2.0}] [expr {$middle + $span / 2.0}]]
}

set placed {}
foreach {edge side low high} [list WEST left $die_y0 $die_y1 EAST right $die_y0 $die_y1 NORTH top $die_x0 $die_x1] {
  set names {}
  foreach pattern [env_or PINS_$edge ""] {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  if {![llength $names]} {
    continue
  }
  set region $side:[centred $low $high [env_or PINS_${edge}_SPAN_UM ""]]
  set_io_pin_constraint -pin_names $names -region $region
  puts "Pins [string tolower $edge]: [llength $names] in $region"
  lappend placed {*}$names
}

set names {}
foreach port [all_inputs] {
  if {[get_name $port] ni $placed} {
    lappend names [get_name $port]
  }
}
foreach port [all_outputs] {
  if {[get_name $port] ni $placed} {
    lappend names [get_name $port]
  }
}
set region bottom:[centred $die_x0 $die_x1 [env_or PINS_SOUTH_SPAN_UM ""]]
set_io_pin_constraint -pin_names $names -region $region
puts "Pins south: [llength $names] in $region"
