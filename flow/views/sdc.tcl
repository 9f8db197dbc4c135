# Hand-off SDC of one mode at SS and FF (FDB_VARS, FDB_DB, FDB_SPEF, FDB_SDC, FDB_OUT, FDB_RUN)

source $env(FDB_VARS)
source $env(PLATFORM_TCL)
set corners {ss SLOW_LIB_FILES ff FAST_LIB_FILES}

# timing at both corners
define_corners {*}[dict keys $corners]
dict for {corner variable} $corners {
  foreach lib $env($variable) {
    read_liberty -corner $corner $lib
  }
}
read_db $env(FDB_DB)
set design [[ord::get_db_block] getName]
source $env(SET_RC_TCL)
foreach corner [dict keys $corners] {
  read_spef -corner $corner $env(FDB_SPEF)
}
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

# I/O clock latency of each port-budget clock
set clocks {}
foreach command $resolved {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> variable clock]} {
    dict set clocks $variable $clock
  }
}
set latency {}
foreach corner [dict keys $corners] {
  foreach clock [lsort -unique [dict values $clocks]] {
    set value [mean_clock_arrival $clock $corner]
    if {$value == 0.0} {
      error "$clock has no propagated arrival at $corner in $env(FDB_DB)"
    }
    dict set latency $corner $clock [format %.1f $value]
  }
}

# The budget's sign follows the reference: a later I/O clock delays an input's arrival and
# shifts an output's required time by the same amount.
proc budget {command} {
  global clocks
  if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $command -> indent name variable rest]} {
    return $command
  }
  set clock [dict get $clocks $variable]
  set sign [expr {$name eq "set_input_delay" ? "+" : "-"}]
  if {![regexp {^(-max|-min)\s+(-?[0-9.]+)\s+(.*)$} $rest -> side delay objects]} {
    error "no -max or -min delay in: $command"
  }
  return "$indent$name -clock $clock $side \[expr {$delay $sign \$${clock}_latency}\] $objects"
}

# source line and run, for the comment
set database $env(FDB_DB)
set root [file normalize [pwd]]
if {[string first $root/ $database] == 0} {
  set database [string range $database [string length $root/] end]
}
set written [clock format [file mtime $env(FDB_DB)] -format {%Y-%m-%d %H:%M}]
set mode [file rootname [file tail $env(FDB_SDC)]]

dict for {corner values} $latency {
  set path [file join $env(FDB_OUT) ${design}_${mode}_${corner}.sdc]
  set file [open $path.part w]
  set names [lsort -unique [dict values $clocks]]
  foreach command $resolved {
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $command]} {
      puts $file "# I/O clock latency at [string toupper $corner] (ps), the mean arrival at the block's registers"
      puts $file "# in $database ($env(FDB_RUN), $written)"
      foreach clock $names {
        puts $file "set ${clock}_latency [dict get $values $clock]"
      }
      puts $file "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $command]} {
      continue
    }
    set line [budget $command]
    foreach variable [dict keys $clocks] {
      if {[regexp "\\\$$variable\\M" $line]} {
        error "$variable is used in a form that this script does not resolve: $command"
      }
    }
    puts $file $line
  }
  close $file
  file rename -force $path.part $path
  puts "$path: [join [lmap clock $names {list $clock [dict get $values $clock]}] {, }]"
}

# Budgets alone, against the ideal clock edge, for a partition's receiver
if {[info exists env(FDB_BUDGETS)]} {
  set path [file join $env(FDB_OUT) ${design}_budgets.sdc]
  set file [open $path.part w]
  puts $file "# $design port budgets, [dict get {func functional shift {scan shift}} $mode] mode (ps)"
  puts $file ""
  foreach clock [lsort -unique [dict values $clocks]] {
    puts $file "# Each delay counts from the mean $clock arrival at the partition's registers, which is\
      [dict get $latency ss $clock] ps at SS"
    puts $file "# and [dict get $latency ff $clock] ps at FF in $database ($env(FDB_RUN), $written)."
    puts $file "# ${design}_${mode}_ss.sdc and ${design}_${mode}_ff.sdc add it for timing with propagated clocks."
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
