# Hand-off netlist read with the LEF and Liberty views alone (FDB_VARS, FDB_FOLDER, FDB_LEVEL, FDB_PARTITIONS)

source $env(FDB_VARS)
set level $env(FDB_LEVEL)
set partitions [expr {[info exists env(FDB_PARTITIONS)] ? $env(FDB_PARTITIONS) : {}}]
set platform $env(PLATFORM_DIR)

# Only the PDK's files and the views folder count: the build's own abstracts stay out.
proc views {folder names suffix} {
  lmap name $names { file join $folder .. $name $name$suffix }
}

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) [lsearch -all -inline -glob $env(ADDITIONAL_LEFS) $platform/*] \
    [views $env(FDB_FOLDER) $partitions .lef]] {
  read_lef $lef
}
foreach lib [concat [lsearch -all -inline -glob $env(SLOW_LIB_FILES) $platform/*] \
    [views $env(FDB_FOLDER) $partitions _ss.lib]] {
  read_liberty $lib
}

read_verilog [file join $env(FDB_FOLDER) $level.v]
link_design $level

# every instance on a LEF master and a Liberty cell
set faults 0
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
  if {[get_lib_cells -quiet */$master] eq ""} {
    puts "FAULT netlist: $count instances of $master have no Liberty cell"
    incr faults
  }
}
set hierarchical [llength [get_cells -quiet -hierarchical -filter "is_hierarchical == true"]]
if {$hierarchical} {
  puts "FAULT netlist: $hierarchical hierarchical instances in a flat netlist"
  incr faults
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  puts "FAULT netlist: $unconnected input pins are left unconnected"
  incr faults
}
# Each mode's SDC, then the budgets, must read without error on the netlist alone, and every
# object query without -quiet must find something.
set empty {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::views_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::views_COMMAND {*}$args]
    if {"-quiet" ni $args && "-of_objects" ni $args && [llength $args]} {
      foreach pattern [lindex $args end] {
        if {![llength [::views_COMMAND -quiet {*}[lrange $args 0 end-1] $pattern]]} {
          lappend ::empty "COMMAND $pattern"
        }
      }
    }
    return $found
  }]
}
foreach sdc [concat [lsort [glob -nocomplain [file join $env(FDB_FOLDER) ${level}_*_*.sdc]]] \
    [glob -nocomplain [file join $env(FDB_FOLDER) ${level}_budgets.sdc]]] {
  set empty {}
  if {[catch {read_sdc $sdc} message]} {
    puts "FAULT sdc: [file tail $sdc]: $message"
    incr faults
  }
  foreach query $empty {
    puts "FAULT sdc: [file tail $sdc]: $query matches nothing"
    incr faults
  }
}
puts "netlist: $level, [llength [[ord::get_db_block] getInsts]] instances of [dict size $masters] masters,\
  [llength [get_ports *]] ports"
if {$faults} {
  puts "$level netlist: FAIL ($faults faults)"
  exit 1
}
puts "$level netlist: PASS"
