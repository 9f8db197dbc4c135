fdb_top placement with stand-in partition views
===============================================

The top was taken through ORFS synthesis, floorplan, power grid and placement with hand-written
stand-in abstracts of fdb_replica (170.01 x 127.98 um) and fdb_central (80.01 x 267.84 um) and a
stand-in top netlist with the real ports and stations. The stand-ins have the planned sizes, pin sides
and M6 strap pins, and flat setup, hold and clock-to-output arcs. Every figure here is an estimate
that rests on them. A second floorplan run used the top RTL as it stood, with the same stand-in
views.

::

  make -C $FLOW_HOME DESIGN_CONFIG=build/fdb_top_dev/config.mk WORK_HOME=build/fdb_top_dev/orfs NUM_CORES=4 synth floorplan place
  [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 468.072 292.140 ) um
  [INFO MPL-0035] Macro u_rep1 placed. Bounding box (12.000um, 12.024um), (182.010um, 140.004um). Orientation MX
  [INFO MPL-0035] Macro u_central placed. Bounding box (194.016um, 12.180um), (274.026um, 280.020um). Orientation R0
  [WARNING PDN-0195] Removing 13002 via(s) between M1 and M2 at (...,  0.0010 um) for VSS
  Design area 109358 um^2 80% utilization.

The first floorplan gave a die of 480 um, because the width formula counted five channels across
instead of four. With four it is 468.07 x 292.14 um and every channel is 12.0 um wide.

The core first equalled the die, so the bottom VSS rail lay half outside it and pdngen dropped its
vias (PDN-0195, 13,002 M1-M2 vias and 44 M2-M7 stacks). The core now stops two rows short of the
die edge. That change was made after this placement and has not been placed yet.

The station regions were INCLUSIVE, and the placer did not hold the stations to them:

=================== ======== =================
Region              Cells    Inside the region
=================== ======== =================
key_west_north      68       68
key_west_south      204      72
key_cross_south     136      2
key_cross_east      136      70
result_cross_west   40       23
result_cross_north  40       1
result_east         80       62
update_east         260      260
=================== ======== =================

The regions are now EXCLUSIVE, which is what the placer treats as a fence. This has not been placed
yet. check_placement on 3_place.odb reported nothing.

The SDCs were read on the floorplan of the real top RTL in both modes. check_setup was clean once
half was timed as a key input. A false path left the four partitions' half_i pins as unconstrained
endpoints. Before placement the clk to ring_clk crossing ended in the ring node's output frame logic
at 803 ps, against a bound of 800 ps. Its bound is now one ring_clk period, the receiving clock's,
and both directions met.

An early sign-off run read the synthesized real top RTL (partitions without Liberty yet) with func.sdc only,
since the configuration had no shift mode yet::

  signoff run signoff/fdb_top.toml --early .../rtl/1_2_yosys.v --out build/signoff-early/fdb_top
  PASS  constrained  8 of 8 items passed
  PASS  exceptions   3 of 3 items passed
  FAIL  sdc          8 of 12 items passed
        fail input_delay/func: half: no [[timing.port]] gives input_ns
        fail output_delay/func: lk_hold: no [[timing.port]] gives output_ns
        fail driver/func: clk, half, key0[0] and 355 more: ... no [[timing.port]] gives its driver
        fail load/func: lk_hold, res0[0], res0[10] and 159 more: no [[timing.port]] gives load_ff

The four failures ask for [[timing.port]] entries in the sign-off configuration (driver, load, half
and lk_hold), not for changes to the SDC.

Not run: routing, clock tree, IR drop. The bump feed points were written
from the floorplan's M9 straps (60 bumps a rail, 624 VDD and 576 VSS points).
