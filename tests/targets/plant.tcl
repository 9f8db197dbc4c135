# Copy of a database with one planted fault (FAULT=hold or slvt), for the target checks' own tests

read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}
}

# logic cells and taps, as the check counts them
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
    if {$type ne "CORE_WELLTAP"} {
      lappend cells $inst
    }
  }
}

switch $::env(FAULT) {
  hold {
    # Splice buffers named as repair_timing names them in front of input pins until they reach
    # 12% of the standard-cell area.
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set hold_area 0.0
    set index 900000
    foreach inst $cells {
      if {$hold_area >= 0.12 * $cell_area} {
        break
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set hold [odb::dbInst_create $block $buffer hold$index]
        set spliced [odb::dbNet_create $block hold_net$index]
        incr index
        lassign [$inst getLocation] x y
        $hold setLocation $x $y
        $hold setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $spliced
        [$hold findITerm A] connect $net
        [$hold findITerm Y] connect $spliced
        set hold_area [expr {$hold_area + [area $buffer]}]
        set cell_area [expr {$cell_area + [area $buffer]}]
        break
      }
    }
    puts [format "planted %d hold buffers, %.1f of %.1f um2" [expr {$index - 900000}] $hold_area $cell_area]
  }
  slvt {
    # Swap cells to their SLVT twins until a third of them are SLVT.
    set swapped 0
    set slvt 0
    foreach inst $cells {
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
    foreach inst $cells {
      if {$slvt >= [llength $cells] / 3} {
        break
      }
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${base}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
        incr slvt
      }
    }
    puts "planted $swapped SLVT swaps, $slvt of [llength $cells] cells"
  }
  default {
    error "FAULT must be hold or slvt"
  }
}

write_db $::env(OUT)
