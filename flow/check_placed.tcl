# CI check of one mode on the placed design (FDB_VARS, FDB_DB, FDB_SDC)

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

source $env(FDB_VARS)
source $env(PLATFORM_TCL)
foreach lib $env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $env(FDB_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
sta::redirect_string_begin
read_sdc $env(FDB_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp -nocase {not found|no match|matches nothing|ignored} $line]} {
    fail "constraint: $line"
  }
}

# unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  foreach line [lrange [split $messages "\n"] 0 40] {
    fail "timing setup: $line"
  }
}

# macros: placed and fixed, inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "macro: none found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macro: $name overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin on a net of its kind, and each net a connected grid with pins
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
    if {![llength [$net getBTerms]]} {
      fail "supply: [$net getName] has no block pin"
    }
  }
}
if {[llength $supplies] < 2} {
  fail "supply: [llength $supplies] supply nets"
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open] <= 20} {
        fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 20} {
  fail "supply: [expr {$open - 20}] more open supply pins"
}
foreach net $supplies {
  if {[catch {check_power_grid -net [$net getName] -floorplanning} result]} {
    fail "supply: check_power_grid on [$net getName]: $result"
  }
}

if {$failures} {
  puts "check_placed: $failures failures in $env(FDB_DB) with [file tail $env(FDB_SDC)]"
  exit 1
}
puts "check_placed: clean, [llength $macros] macros, [llength $supplies] supply nets, [file tail $env(FDB_SDC)]"
