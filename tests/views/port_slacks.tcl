# Port slacks of one SDC at one corner (FDB_VARS, FDB_DB, FDB_SPEF, FDB_SDC, FDB_CORNER, FDB_SLACKS),
# compared with an earlier session's file when FDB_AGAINST names it

source $env(FDB_VARS)
source $env(PLATFORM_TCL)
foreach lib $env([dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $env(FDB_CORNER)]) {
  read_liberty $lib
}
read_db $env(FDB_DB)
source $env(SET_RC_TCL)
read_spef $env(FDB_SPEF)
set ::clock_tree_built 1
read_sdc $env(FDB_SDC)

# worst setup and hold slack of the paths from each input and to each output (ps)
# A port with no path reads "none". OpenSTA's own slack property of a port is left alone,
# because it gives an unloaded input a slack from its arrival alone.
set sources {}
foreach clock [all_clocks] {
  lappend sources {*}[get_full_name [get_property $clock sources]]
}
set slacks {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $sources || $direction ni {input output}} {
    continue
  }
  set side [dict get {input -from output -to} $direction]
  set values {}
  foreach delay {max min} {
    set paths [find_timing_paths $side $port -path_delay $delay]
    lappend values [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  dict set slacks $name $values
}
set slacks [lsort -stride 2 $slacks]
set file [open $env(FDB_SLACKS) w]
dict for {port values} $slacks {
  puts $file "$port $values"
}
close $file
set setup [lsearch -all -inline -not [lmap values [dict values $slacks] {lindex $values 0}] none]
set hold [lsearch -all -inline -not [lmap values [dict values $slacks] {lindex $values 1}] none]
puts "[file tail $env(FDB_SDC)] at $env(FDB_CORNER): [dict size $slacks] ports, worst setup\
  [tcl::mathfunc::min {*}$setup] ps, worst hold [tcl::mathfunc::min {*}$hold] ps"

if {![info exists env(FDB_AGAINST)]} {
  exit 0
}

# A difference above 0.5 ps, a port on one side only or a slack that is a number on one side only
# is a fault.
set file [open $env(FDB_AGAINST)]
set reference {}
foreach line [split [string trim [read $file]] \n] {
  dict set reference [lindex $line 0] [lrange $line 1 2]
}
close $file
set faults 0
set worst 0.0
foreach port [lsort -unique [concat [dict keys $slacks] [dict keys $reference]]] {
  if {![dict exists $slacks $port] || ![dict exists $reference $port]} {
    puts "FAULT ports: $port is timed in one session only"
    incr faults
    continue
  }
  foreach side {setup hold} here [dict get $slacks $port] there [dict get $reference $port] {
    if {$here eq $there} {
      continue
    }
    if {$here ne "none" && $there ne "none"} {
      set difference [expr {abs($here - $there)}]
      set worst [expr {max($worst, $difference)}]
      if {$difference > 0.5} {
        puts [format "FAULT ports: %s %s slack %.3f ps, %.3f ps in %s" $port $side $here $there \
          [file tail $env(FDB_AGAINST)]]
        incr faults
      }
    } else {
      puts "FAULT ports: $port $side slack $here, $there in [file tail $env(FDB_AGAINST)]"
      incr faults
    }
  }
}
puts [format "ports: %d compared, largest difference %.3f ps" [dict size $reference] $worst]
if {$faults} {
  puts "ports: FAIL ($faults faults)"
  exit 1
}
puts "ports: PASS"
