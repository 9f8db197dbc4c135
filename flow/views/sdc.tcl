# Hand-off SDC of one mode at one corner (FDB_VARS, FDB_DB, FDB_SPEF, FDB_SDC, FDB_CORNER, FDB_OUT, FDB_RUN)

source $env(FDB_VARS)
source $env(PLATFORM_TCL)
set corner $env(FDB_CORNER)

# One corner per session, as sign-off times the flow's SDC. The register that the helper picks
# depends on the corners that the session defines.
foreach lib $env([dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}
read_db $env(FDB_DB)
set design [[ord::get_db_block] getName]
source $env(SET_RC_TCL)
read_spef $env(FDB_SPEF)
set ::clock_tree_built 1
read_sdc $env(FDB_SDC)

# commands, comments and blank lines
proc commands {text} {
  set found {}
  set pending ""
  foreach line [split [string trimright $text \n] \n] {
    if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend found $line
      continue
    }
    append pending $line \n
    if {[info complete $pending]} {
      lappend found [string trimright $pending \n]
      set pending ""
    }
  }
  if {$pending ne ""} {
    error "unfinished command: $pending"
  }
  return $found
}

# A branch on the environment is resolved as the flow took it here, since sign-off sets the same
# variables (FDB_TEST_PINS_HELD in functional mode) and a receiver's tool sets none.
proc resolve {command} {
  if {![regexp {^\s*if\s} $command] || ![string match {*::env(*} $command]} {
    return [list $command]
  }
  set words [lrange $command 1 end]
  set body {}
  while {[llength $words]} {
    if {[llength $words] == 1} {
      set body [lindex $words 0]
      break
    }
    lassign $words condition then
    if {$then eq "then"} {
      set words [lreplace $words 1 1]
      set then [lindex $words 1]
    }
    if {[uplevel #0 [list expr $condition]]} {
      set body $then
      break
    }
    set words [lrange $words 2 end]
    set word [lindex $words 0]
    if {$word eq "elseif"} {
      set words [lrange $words 1 end]
    } elseif {$word eq "else"} {
      set body [lindex $words 1]
      break
    }
  }
  set body [string trim $body \n]
  set indent [lindex [regexp -inline {^\s*} $body] 0]
  set resolved {}
  foreach inner [commands [regsub -all -line "^$indent" $body {}]] {
    lappend resolved {*}[resolve $inner]
  }
  return $resolved
}

set file [open $env(FDB_SDC)]
set resolved {}
foreach command [commands [read $file]] {
  lappend resolved {*}[resolve $command]
}
close $file

# Reference register of each port-budget clock
# The helper returns -reference_pin, and OpenSTA then takes that register's late clock arrival
# for -max delays and its early arrival for -min delays, with no reconvergence credit. Both are
# written as numbers, so the file times the ports exactly as the flow's SDC does.
set clocks {}
foreach command $resolved {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> variable clock]} {
    dict set clocks $variable $clock
  }
}
set reference {}
dict for {variable clock} $clocks {
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0 || [lindex $words [expr {$at - 1}]] ne $clock} {
    error "at_mean_arrival $clock gave '$words' in $env(FDB_DB), with no reference register"
  }
  set pin [lindex $words [expr {$at + 1}]]
  dict set reference $clock [list [get_full_name $pin] \
    [format %.3f [get_property $pin arrival_max_rise]] [format %.3f [get_property $pin arrival_min_rise]]]
}

# The budget's sign follows the reference: a later clock delays an input's arrival and moves an
# output's required time by the same amount.
proc budget {command} {
  global clocks
  if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $command -> indent name variable rest]} {
    return [list $command]
  }
  set clock [dict get $clocks $variable]
  set sign [expr {$name eq "set_input_delay" ? "+" : "-"}]
  if {[regexp {^(-max|-min)\s+(-?[0-9.]+)\s+(.*)$} $rest -> side delay objects]} {
    set sides [list $side]
  } elseif {[regexp {^(-?[0-9.]+)\s+(.*)$} $rest -> delay objects]} {
    set sides {-max -min}
  } else {
    error "no delay in: $command"
  }
  set lines {}
  foreach side $sides {
    set arrival ${clock}_[dict get {-max late -min early} $side]
    lappend lines "$indent$name -clock $clock $side \[expr {$delay $sign \$$arrival}\] $objects"
  }
  return $lines
}

# source line and run, for the comment
set database $env(FDB_DB)
set root [file normalize [pwd]]
if {[string first $root/ $database] == 0} {
  set database [string range $database [string length $root/] end]
}
set written [clock format [file mtime $env(FDB_DB)] -format {%Y-%m-%d %H:%M}]
set mode [file rootname [file tail $env(FDB_SDC)]]

set path [file join $env(FDB_OUT) ${design}_${mode}_${corner}.sdc]
set file [open $path.part w]
foreach command $resolved {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $command]} {
    puts $file "# I/O clock at [string toupper $corner] (ps)"
    puts $file "# The ports are timed against the register nearest the mean clock arrival, with its late arrival"
    puts $file "# on setup paths and its early arrival on hold paths, measured in $database"
    puts $file "# ($env(FDB_RUN), $written)."
    dict for {clock values} $reference {
      lassign $values pin late early
      puts $file "# $clock at $pin"
      puts $file "set ${clock}_late $late"
      puts $file "set ${clock}_early $early"
    }
    puts $file "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $command]} {
    continue
  }
  foreach line [budget $command] {
    foreach variable [dict keys $clocks] {
      if {[regexp "\\\$$variable\\M" $line]} {
        error "$variable is used in a form that this script does not resolve: $command"
      }
    }
    puts $file $line
  }
}
close $file
file rename -force $path.part $path
puts "$path: [join [dict values [dict map {clock values} $reference {list $clock {*}$values}]] {, }]"

# Budgets alone, against the ideal clock edge, for a partition's receiver
if {[info exists env(FDB_BUDGETS)]} {
  set path [file join $env(FDB_OUT) ${design}_budgets.sdc]
  set file [open $path.part w]
  puts $file "# $design port budgets, [dict get {func functional shift {scan shift}} $mode] mode (ps)"
  puts $file ""
  foreach clock [lsort -unique [dict values $clocks]] {
    puts $file "# Each delay counts from the $clock arrival at the partition's own registers.\
      ${design}_${mode}_ss.sdc and _ff.sdc"
    puts $file "# give that arrival at the register nearest the mean, late for -max and early for -min, and add it"
    puts $file "# for timing with propagated clocks."
  }
  set labels {}
  foreach command $resolved {
    if {[regexp {^\s*#} $command]} {
      lappend labels $command
      continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $command -> indent name variable rest]} {
      if {[llength $labels]} {
        puts $file ""
        puts $file [join $labels \n]
      }
      puts $file "$indent$name -clock [dict get $clocks $variable] $rest"
    }
    set labels {}
  }
  close $file
  file rename -force $path.part $path
  puts "$path: budgets"
}
