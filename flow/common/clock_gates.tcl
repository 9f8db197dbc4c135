# Clock gates from the RTL

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, which would leave its
# registers untimed in the flow, so such a gate stops the run here.

set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  foreach pin {ENA SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 920 "Clock gate [$inst getName] has $pin open."
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        utl::error FLW 921 "Clock gate [$inst getName] has $pin tied to a constant."
      }
    }
  }
  if {[[$inst findITerm SE] getNet] ne [[$block findBTerm test_mode] getNet]} {
    utl::warn FLW 922 "Clock gate [$inst getName] has SE on [[[$inst findITerm SE] getNet] getName], not test_mode."
  }
}
puts "Clock gates: $gates ICG cells."
