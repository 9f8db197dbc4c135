# Settings and the summary of the project's timing scripts (flat_timing.tcl, scan_enable.tcl,
# htree_layers.tcl): sourced after "set started [clock seconds]" and with ::out set before finish.

# An environment variable's value, or the default when it is unset or empty
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Results go to the log as key = value lines and into summary.txt.
set ::summary {}
proc record {key value} {
  lappend ::summary $key $value
  puts "$key = $value"
}

# Writes summary.txt with the run time and the verdict, and exits with code (by default 0 on PASS
# and 1 otherwise).
proc finish {verdict {code ""}} {
  if {$code eq ""} {
    set code [expr {$verdict eq "PASS" ? 0 : 1}]
  }
  record runtime_s [expr {[clock seconds] - $::started}]
  record verdict $verdict
  set file [open $::out/summary.txt w]
  foreach {key value} $::summary {
    puts $file "$key = $value"
  }
  close $file
  exit $code
}
