# Scan chain record of a stitched database (FDB_DB, FDB_SCAN_RECORD, FDB_SCAN_BLOCKS)

set failures 0
proc fail {message} {
  if {[incr ::failures] <= 40} {
    puts "FAIL: $message"
  }
}

set record $env(FDB_SCAN_RECORD)
file delete -force $record
read_db $env(FDB_DB)
set block [ord::get_db_block]

# names as the netlist has them, without the database's escapes
proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}
set design [$block getName]

# chains of the hardened blocks: length and scan_out polarity
set block_chains {}
if {[info exists env(FDB_SCAN_BLOCKS)]} {
  foreach path $env(FDB_SCAN_BLOCKS) {
    set file [open $path]
    set module ""
    foreach line [split [read $file] "\n"] {
      set fields [split [string trim $line] " "]
      switch -- [lindex $fields 0] {
        design {
          set module [lindex $fields 1]
        }
        chain {
          dict set block_chains $module [lindex $fields 1] [lrange $fields 2 3]
        }
      }
    }
    close $file
  }
}

# Loads of a net through buffers and inverters, each with its polarity: the given pin of scan
# flops, scan_in pins of blocks and scan_out ports.
proc scan_loads {net parity {pin SI}} {
  set found {}
  set seen {}
  set queue [list $net $parity]
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $name eq $pin} {
        lappend found [list flop $inst $parity]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $name -> chain]} {
        lappend found [list block $inst $parity $chain]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
        set flip [expr {$parity ^ [string match *INV $kind]}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet] $flip
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
  }
  return $found
}

# scan enable: SE pins reached from scan_en without inversion
set enabled {}
foreach hop [scan_loads [[$block findBTerm scan_en] getNet] 0 SE] {
  lassign $hop kind object parity
  if {$kind eq "flop" && !$parity} {
    dict set enabled [plain $object] 1
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops [plain $inst] ""
  }
}

set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend inputs $chain
  }
}
set inputs [lsort -integer $inputs]
if {![llength $inputs]} {
  fail "$design has no scan_in port"
}

# trace each chain from its scan_in bit
set lines {}
set lengths {}
foreach chain $inputs {
  set elements {}
  set length 0
  set where "scan_in\[$chain\]"
  set hops [scan_loads [[$block findBTerm $where] getNet] 0]
  while {1} {
    if {[llength $hops] != 1} {
      set names {}
      foreach hop $hops {
        lappend names [expr {[lindex $hop 0] eq "port" ? [lindex $hop 1] : [plain [lindex $hop 1]]}]
      }
      if {[llength $hops]} {
        fail "chain $chain forks after $where to [join $names {, }]"
      } else {
        fail "chain $chain is cut after $where ($length flops): no SI or scan_out beyond it"
      }
      break
    }
    lassign [lindex $hops 0] kind object parity block_chain
    set mark [expr {$parity ? "~" : ""}]

    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $object"
      }
      lappend lines "chain $chain $length [expr {$parity ? {inverted} : {true}}] [join $elements { }]"
      lappend lengths $length
      break
    }

    set name [plain $object]
    if {$kind eq "block"} {
      set module [[$object getMaster] getName]
      if {![dict exists $block_chains $module $block_chain]} {
        fail "chain $chain enters $name ($module) at scan_in\[$block_chain\], and no record gives that chain"
        break
      }
      lassign [dict get $block_chains $module $block_chain] inside polarity
      lappend elements "$mark@$name:$module:$block_chain"
      incr length $inside
      set where "$name/scan_out\[$block_chain\]"
      set hops [scan_loads [[$object findITerm "scan_out\[$block_chain\]"] getNet] \
        [expr {$parity ^ ($polarity eq "inverted")}]]
      continue
    }

    if {[dict get $flops $name] ne ""} {
      fail "$name is on chain [dict get $flops $name] and again on chain $chain"
      break
    }
    dict set flops $name $chain
    if {![dict exists $enabled $name]} {
      fail "$name on chain $chain has SE off scan_en"
    }
    lappend elements "$mark$name"
    incr length
    set where $name
    set hops [scan_loads [[$object findITerm QN] getNet] [expr {$parity ^ 1}]]
  }
}

foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] && $chain ni $inputs} {
    fail "scan_out\[$chain\] has no scan_in"
  }
}
set unchained 0
dict for {name chain} $flops {
  if {$chain eq "" && [incr unchained] <= 10} {
    fail "$name is on no chain"
  }
}
if {$unchained > 10} {
  fail "[expr {$unchained - 10}] more scan flops on no chain"
}

if {$failures} {
  puts "scan_chains: $failures failures in $design ([file tail $env(FDB_DB)])"
  exit 1
}
# Each line of the record is one chain in shift order:
#   chain K LENGTH true|inverted ELEMENT ...
# where true or inverted is scan_out[K] against the bit that entered scan_in[K] LENGTH shifts
# earlier. An element is a flop, or @INSTANCE:MODULE:CHAIN for a hardened block whose own record
# gives that chain. A leading ~ marks an element that receives the complement of the scan_in bit.
set file [open $record w]
puts $file "# $design scan chains from [file tail $env(FDB_DB)]"
puts $file "design $design"
puts $file [join $lines "\n"]
close $file
puts "scan_chains: $design chains of [join $lengths {, }] flops, [dict size $flops] own scan flops, record $record"
