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
set lib [file join $env(FDB_OUT) ${design}_$env(FDB_CORNER).lib]
write_timing_model -library_name ${design}_$env(FDB_CORNER) $lib

# Supplies and area
# write_timing_model lists VDD and VSS as plain input pins and leaves the cell's area without its
# semicolon, which strict readers refuse. The supplies become pg_pin groups on a voltage map at
# the corner's voltage, so that no tool takes them for signal inputs.
set file [open $lib]
set text [read $file]
close $file
regsub -all -line {^(\s*area\s*:\s*[-0-9.eE+]+)\s*$} $text {\1;} text
if {![regexp -line {^(\s*nom_voltage\s*:\s*([0-9.]+)\s*;\n)} $text -> line voltage]} {
  error "$lib has no nom_voltage"
}
set maps ""
foreach {name type value} [list VDD primary_power $voltage VSS primary_ground 0.0] {
  set group "\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1}"
  if {[regsub "\n( *)pin\\(\"$name\"\\) \\{\[^{}\]*\\}" $text "\n$group" text] != 1} {
    error "$lib has no input pin $name to turn into a supply"
  }
  append maps "  voltage_map ($name, $value);\n"
}
set text [string map [list $line $line$maps] $text]
set file [open $lib w]
puts -nonewline $file $text
close $file

# The obstruction on each layer spans the outline. write_abstract_lef bloats the layers only to the
# bounding box of the shapes on them, which ends below the north edge (the replica's at 129.779 of
# its 130.5 um, the engine's at 268.943 of 269.998 um). In make signoff at ae4f8f5 the top routed
# four nets 153 um along M4 in that strip over rep2, where no repeater can stand, and they missed
# the slew limit at every corner (runs/signoff_ae4f8f5.rst, Open). A RECT from the origin that
# ends within 2 um of the outline is taken to it; any other RECT stops the run.
proc fdb_obstruct_outline {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    error "abstract.tcl: $path has no SIZE"
  }
  set start [string first "\n  OBS\n" $text]
  set stop [string first "\n  END\n" $text $start]
  if {$start < 0 || $stop < 0} {
    error "abstract.tcl: $path has no OBS section"
  }
  set section [string range $text $start $stop]
  set count 0
  set result ""
  foreach line [split $section "\n"] {
    if {[regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      if {$x0 != 0 || $y0 != 0 || $width - $x1 > 2.0 || $height - $y1 > 2.0 || $x1 > $width || $y1 > $height} {
        error "abstract.tcl: $path OBS RECT $x0 $y0 $x1 $y1 is not the outline of $width by $height"
      }
      set line "${indent}RECT 0 0 $width $height ;"
      incr count
    }
    lappend result $line
  }
  if {$count == 0} {
    error "abstract.tcl: $path has no OBS RECT"
  }
  set file [open $path w]
  puts -nonewline $file [string replace $text $start $stop [join $result "\n"]]
  close $file
  puts "abstract.tcl: $count OBS RECTs of $path span the outline, $width by $height um"
}

if {$env(FDB_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $env(FDB_OUT) $design.lef]
  fdb_obstruct_outline [file join $env(FDB_OUT) $design.lef]
}
