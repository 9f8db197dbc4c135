make signoff at ec528b9 (the H-tree on M6 and M7, scan_en timed in shift)
===========================================================================

``make partition-views NUM_CORES=14`` ran in a clean clone of 2eaa6f1 with an empty build folder,
started at 20:08 on 2026-12-28. The clone was brought to 7144544 and 242c977 at 20:25 and 20:47,
while the partitions built. Neither commit touches an input of the partitions' layouts (their
flow, func.sdc and RTL are unchanged); they change the partitions' shift SDCs, which only the
hand-off views and sign-off read, and the top's flow. ``make signoff NUM_CORES=14`` followed at
22:05 on 242c977; its top stopped in the global route stage on the H-tree's own check (below).
ec528b9 was pulled at 23:32, and ``make signoff NUM_CORES=14`` started again there: the partitions'
views were up to date, and the top's build went on from its clock tree database (4_cts.odb), which
no commit in between touches.

Against make signoff at 7c8d45a, the build changes these inputs:

- the top's H-tree routes on M6 and M7 alone, with a non-default rule of 0.096 um spacing there
  (7144544, 242c977, ec528b9: flow/fdb_top/htree_route.tcl, global_route.tcl,
  global_route_post.tcl);
- shift mode times scan_en as data against the shift clocks at every level, with no case analysis
  (7144544: flow/fdb_*/shift.sdc, signoff/fdb_*.toml);
- the top's repair bounds every wire at 100 um (332cbe5), and the master and ring node are left to
  the placer as at 7c8d45a;
- the flow's stage limit is four hours (7144544).

The partitions
--------------

Both partitions built the same layouts as at 7c8d45a and 7daeb84 (the same placed cell counts,
18,438 and 31,921, and the same slacks) and read SIGNOFF PASS, 27 passed each, in both of the
make's runs. With scan_en no longer held in shift, the functional paths into the scan flops are
timed in shift mode as well::

                          setup SS    hold FF    setup shift SS   hold shift FF
  fdb_replica             +4.7 ps     +8.0 ps    +313.2 ps        +8.0 ps
  fdb_central             +5.2 ps     +6.6 ps    +349.9 ps        +6.6 ps

scan_en at the partitions (scripts/scan_enable.tcl, each level's final netlist and SPEF, its own
shift SDC; every SE pin ends a setup and a hold check from the scan_en port)::

  fdb_replica_ss: 3,877 SE pins, none untimed; setup +4,255.8 ps, hold +130.5 ps   PASS
  fdb_replica_ff: 3,877 SE pins, none untimed; setup +4,822.7 ps, hold +36.0 ps    PASS
  fdb_central_ss: 4,565 SE pins, none untimed; setup +4,166.4 ps, hold +114.3 ps   PASS
  fdb_central_ff: 4,565 SE pins, none untimed; setup +4,744.7 ps, hold +26.0 ps    PASS

and its refused bad input, each level's shift SDC with ``set_case_analysis 1 [get_ports scan_en]``
added, as the SDCs held it before 7144544 (make -f scripts/timing.mk scan-enable-fails)::

  fdb_replica, scan_en held at 1: scan_enable_ends = 3877 setup_untimed_ends = 3877 hold_untimed_ends = 3877 verdict = FAIL
  fdb_central, scan_en held at 1: scan_enable_ends = 4565 setup_untimed_ends = 4565 hold_untimed_ends = 4565 verdict = FAIL

The H-tree's global route
-------------------------

The first run of the top's global route stage (at 242c977) stopped on the hook's own check: the
global router takes a net whose load is a partition's clock pin for a leaf clock net, and routed
the four partition delay nets and the engine's tap net on the signal layers (M2 to M5) in the
tree's own route::

  H-tree guides (own route): clk_tap_u_central             16 guides,  8 off M6-M7; um by layer: M1 2.8, M2 4.6, M3 6.8, M4 0.6, M5 2.9
  H-tree guides (own route): clk_partition_delay_u_rep3_03173   7 guides,  5 off M6-M7; um by layer: M5 2.3, M4 5.7, M3 2.8, M2 0.6, M1 0.6
  Error: global_route.tcl, 121 H-tree: its own global route left guides off M6-M7

ec528b9 draws those nets' guides round their terminals on M6 and M7, with a via stack at each
terminal. Tried on that build's 4_cts.odb (four threads, repair off) before the make was started
again: 16 nets, none off M6-M7. In the make's run at ec528b9, the flow's own global route (clock
layers M4 to M7, as before this build) gave the tree these guides, which the post hook then
replaced. The hook counts them with the procedure that scripts/htree_layers.tcl uses (stage grt
fails on any count above 0); scripts/htree_layers.tcl itself was not run on a database with these
guides, since the hook replaces them before the stage writes its database::

  H-tree guides (flow's route): clk                            5 guides,  1 off M6-M7; um by layer: M5 6.3, M4 0.6, M3 0.6, M2 0.6, M1 0.6
  H-tree guides (flow's route): clk_htree_root                18 guides,  7 off M6-M7; um by layer: M4 99.2, M3 1.7, M2 1.7, M1 1.7, M5 2.3
  H-tree guides (flow's route): clk_htree_mouth_east          14 guides,  6 off M6-M7; um by layer: M1 1.1, M2 1.1, M3 1.1, M4 4.6, M5 143.6
  H-tree guides (flow's route): clk_htree_mouth_west          14 guides,  2 off M6-M7; um by layer: M1 1.7, M2 1.7, M3 1.7, M4 1.7, M5 143.6
  H-tree guides (flow's route): clk_htree_east                15 guides,  4 off M6-M7; um by layer: M4 86.6, M5 5.7, M3 1.7, M2 1.7, M1 1.7
  H-tree guides (flow's route): clk_htree_central             13 guides,  5 off M6-M7; um by layer: M1 1.1, M2 1.1, M3 1.1, M4 30.2, M5 86.1
  H-tree guides (flow's route): clk_htree_west                15 guides,  4 off M6-M7; um by layer: M4 83.8, M5 5.7, M3 1.7, M2 1.7, M1 1.7
  H-tree guides (flow's route): clk_tap_u_rep3                37 guides,  7 off M6-M7; um by layer: M1 4.6, M2 4.6, M3 4.6, M4 5.7, M5 5.7
  H-tree guides (flow's route): clk_tap_u_rep2                37 guides,  7 off M6-M7; um by layer: M1 4.6, M2 4.6, M3 4.6, M4 5.7, M5 5.7
  H-tree guides (flow's route): clk_tap_u_central             14 guides,  7 off M6-M7; um by layer: M1 2.3, M2 3.4, M3 6.8, M4 0.6, M5 2.9
  H-tree guides (flow's route): clk_tap_u_rep1                34 guides,  7 off M6-M7; um by layer: M4 6.3, M5 5.7, M3 4.0, M2 4.0, M1 4.0
  H-tree guides (flow's route): clk_tap_u_rep0                38 guides,  7 off M6-M7; um by layer: M1 4.6, M2 4.6, M3 4.6, M4 6.8, M5 6.3
  H-tree guides (flow's route): clk_partition_delay_u_rep3_03173   7 guides,  5 off M6-M7; um by layer: M5 2.3, M4 5.7, M3 2.3, M2 0.6, M1 0.6
  H-tree guides (flow's route): clk_partition_delay_u_rep2_03172   7 guides,  6 off M6-M7; um by layer: M5 4.0, M4 4.0, M3 0.6, M2 2.8, M1 0.6
  H-tree guides (flow's route): clk_partition_delay_u_rep1_03171   6 guides,  2 off M6-M7; um by layer: M5 3.4, M4 0.6, M3 0.6, M2 1.7, M1 0.6
  H-tree guides (flow's route): clk_partition_delay_u_rep0_03170   7 guides,  3 off M6-M7; um by layer: M5 4.0, M4 0.6, M3 1.7, M2 1.7, M1 0.6
  H-tree: the flow's global route left 80 guides off M6-M7; they are replaced
  H-tree guides (in place): clk                            9 guides,  0 off M6-M7; um by layer: M1 0.6, M2 0.6, M3 0.6, M4 0.6, M5 1.1, M6 1.1, M7 6.3
  H-tree guides (in place): clk_htree_root                28 guides,  0 off M6-M7; um by layer: M6 100.9, M7 3.4, M5 1.7, M4 1.7, M3 1.7, M2 1.7, M1 1.7
  H-tree guides (in place): clk_htree_mouth_east          18 guides,  0 off M6-M7; um by layer: M1 1.1, M2 1.1, M3 1.1, M4 1.1, M5 1.1, M6 12.0, M7 143.6
  H-tree guides (in place): clk_htree_mouth_west          24 guides,  0 off M6-M7; um by layer: M1 1.7, M2 1.7, M3 1.7, M4 1.7, M5 1.7, M6 4.0, M7 144.2
  H-tree guides (in place): clk_htree_east                21 guides,  0 off M6-M7; um by layer: M6 87.2, M5 1.7, M4 1.7, M3 1.7, M2 1.7, M1 1.7, M7 6.3
  H-tree guides (in place): clk_htree_central             17 guides,  0 off M6-M7; um by layer: M1 1.1, M2 1.1, M3 1.1, M4 1.1, M5 1.1, M6 29.6, M7 85.5
  H-tree guides (in place): clk_htree_west                21 guides,  0 off M6-M7; um by layer: M1 1.7, M2 1.7, M3 1.7, M4 1.7, M5 1.7, M6 84.4, M7 6.3
  H-tree guides (in place): clk_tap_u_rep3                46 guides,  0 off M6-M7; um by layer: M1 4.0, M2 4.0, M3 4.0, M4 4.0, M5 4.0, M6 5.1, M7 4.6
  H-tree guides (in place): clk_tap_u_rep2                54 guides,  0 off M6-M7; um by layer: M7 5.7, M6 6.3, M5 4.6, M4 4.6, M3 4.6, M2 4.6, M1 4.6
  H-tree guides (in place): clk_tap_u_central             47 guides,  0 off M6-M7; um by layer: M7 11.4, M6 11.4, M5 4.0, M4 3.4, M3 3.4, M2 3.4, M1 3.4
  H-tree guides (in place): clk_tap_u_rep1                48 guides,  0 off M6-M7; um by layer: M1 4.0, M2 4.0, M3 4.0, M4 4.0, M5 4.0, M6 6.3, M7 5.7
  H-tree guides (in place): clk_tap_u_rep0                46 guides,  0 off M6-M7; um by layer: M1 4.0, M2 4.0, M3 4.0, M4 4.0, M5 4.0, M6 5.7, M7 4.6
  H-tree guides (in place): clk_partition_delay_u_rep3_03173  12 guides,  0 off M6-M7; um by layer: M7 6.3, M6 6.3, M5 1.1, M4 0.6, M3 0.6, M2 0.6, M1 0.6
  H-tree guides (in place): clk_partition_delay_u_rep2_03172  12 guides,  0 off M6-M7; um by layer: M7 6.3, M6 6.3, M5 1.1, M4 0.6, M3 0.6, M2 0.6, M1 0.6
  H-tree guides (in place): clk_partition_delay_u_rep1_03171  12 guides,  0 off M6-M7; um by layer: M7 4.6, M6 4.6, M5 1.1, M4 0.6, M3 0.6, M2 0.6, M1 0.6
  H-tree guides (in place): clk_partition_delay_u_rep0_03170  12 guides,  0 off M6-M7; um by layer: M7 5.7, M6 5.7, M5 1.1, M4 0.6, M3 0.6, M2 0.6, M1 0.6
  H-tree: 16 nets on the guides of their own global route

The guides in place, read back from 5_1_grt.odb by scripts/htree_layers.tcl (stage grt)::

  htree_layers: 16 nets: clk, clk_htree_root, clk_htree_mouth_east, clk_htree_mouth_west, clk_htree_east, clk_htree_central, clk_htree_west, clk_tap_u_rep3, clk_tap_u_rep2, clk_tap_u_central, clk_tap_u_rep1, clk_tap_u_rep0, clk_partition_delay_u_rep3_03173, ...
  htree_layers: 0 guides off M6 M7
  htree_layers: PASS

Every global route of the stage (the tree's own, repair's first route, the flow's) ended with no
overflow; repair's first route read setup +26.7 ps and hold +11.7 ps at SS.

The partitions' sign-off runs also wrote runs/signoff.csv: each partition has one exception fewer
(the case analysis on scan_en in shift) and more timed endpoints (the replica 17,384 -> 21,261,
the engine 20,388 -> 24,953), the functional paths into the scan flops now timed in shift. The
top's rows there stay those of 7c8d45a: the make's first run, which had no top layout, measured
none.

The top when this record was written
------------------------------------

The detailed route started at 00:03 on 2026-12-29. Its initial pass took 24 minutes and left 6,231
violations, the first optimization pass 25 minutes and left 1,166; the second began at 00:53, and
at 01:40 the sixth began with 20 violations left. The build was stopped there, with the end of the
work in which it ran. At
make signoff at 7c8d45a the whole detailed route took 52 minutes, and at 7daeb84, the first build
with the 100 um wire bound (kept here), 2 hours 27 minutes. The route ECO round, the timing ECO,
the final layout, the top's sign-off run, flat timing, the clock report and the project's scripts
on the top follow it, which this record does not cover. Not measured in this build, therefore:

- the H-tree's layers on the routed top and the update bus's spacing from it (make -f
  scripts/timing.mk htree-layers, stage route, and its refused bad input htree-layers-fails);
- scan_en at the top (scan-enable, fdb_top_ss and fdb_top_ff, and the top's bad input);
- the tap spread, skew and partitions' means on the rebuilt tree (clock report), flat timing, and
  the top's sign-off.

In the make's first run (242c977, no top layout), scripts/scan_enable.tcl said ERROR for the top
(``missing = .../6_final.v .../6_final.spef``) and scripts/htree_layers.tcl FAIL (``no readable
database in ODB``): neither passes a level that it cannot read.

Pictures
--------

runs/fdb_top_grt_ec528b9.png is the top of this build after its global route (5_1_grt.odb, drawn by
flow/picture.tcl and flow/picture.py): the partitions (grey, their SRAMs darker), the H-tree (green,
as straight runs between its buffers), the held cells (orange: the stations, and since this build
also the tree's buffers, held FIRM) and the top's other cells (blue). The top has no routed
picture from this build. The partitions' layouts are those of make signoff at 7c8d45a (the same
placed cells and figures), whose pictures are runs/fdb_replica_routed_7c8d45a.png and
runs/fdb_central_routed_7c8d45a.png; no new picture of them was drawn.
