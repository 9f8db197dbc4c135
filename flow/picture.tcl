# Instance outlines of a placed database for flow/picture.py (FDB_DB, FDB_BOXES)

read_db $env(FDB_DB)
set block [ord::get_db_block]
set file [open $env(FDB_BOXES) w]
set die [$block getDieArea]
puts $file "dbu [$block getDbUnitsPerMicron]"
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$inst getRegion] ne "NULL"} {
    set kind fenced
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    set kind station
  } elseif {[llength [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" ? 1 : [continue]}}]]} {
    set kind clock
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
