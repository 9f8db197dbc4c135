# The top's design repair: the flow's repair_design with a bound on the wire between two cells
# (FDB_MAX_WIRE_UM)
#
# Without it repair left nets as long as the slew estimate allowed. In make signoff at 7c8d45a four
# nets along rep2's north edge ran 153 um from a BUFx12f to the next buffer and two channel risers
# about 139 um; the estimate kept them within the slew target (30% under the limit), and the routed
# and extracted top read 0.33 to 0.414 ns at SS against the 0.32 ns limit. A wire's own slew grows
# with the square of its length, so at 100 um those wires come to under half of it. In make signoff
# at 7daeb84 (runs/signoff_7daeb84.rst) the routed top, extracted before its route ECO, had no data
# pin over the slew limit at SS, TT or FF; that build's top also moved the register bus master,
# which was taken back afterwards, so the bound has not yet been built without it.
proc fdb_repair_design {} {
  # as the flow's repair_design_helper, with the bound added
  set args "-verbose"
  append_env_var args CAP_MARGIN -cap_margin 1
  append_env_var args SLEW_MARGIN -slew_margin 1
  append_env_var args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  lappend args -max_wire_length $::env(FDB_MAX_WIRE_UM)
  log_cmd repair_design {*}$args
}
