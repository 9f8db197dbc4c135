fdb_top placement on the placed partition abstracts
===================================================

The top was synthesized, floorplanned and placed with ORFS from the top RTL of 9076b15, reading
the partitions through the LEF and SS, FF Liberty of ``fdb_partitions_place_abstract.rst``
(NUM_CORES=4, ``flow/fdb_top/config.mk``). Those views come from placed, not routed, partitions
with ideal clocks, so every figure here is an estimate. Timing is at SS with ideal clocks,
placement parasitics, 24 ps setup uncertainty and the 5% derates, which every stage now reads from
the top's own SDC (``flow/common/stage_setup.tcl``, as in the partitions). Setup repair runs after
detailed placement, as in the partitions.

Floorplan
---------

The die follows the abstracts: 432.70 x 297.00 um, with 12 um channels. The core stops 0.54 um
inside the die, and pdngen no longer drops the edge rails' vias (no PDN-0195). The bump list
(``flow/fdb_top/bumps.tcl``, now ``make -C flow top-bumps``) gives 9 x 6 bumps a rail at
48.08 x 49.50 um, with 552 feed points a rail on the M9 straps.

::

  [INFO MPL-0035] Macro u_rep1 placed. Bounding box (12.000um, 12.061um), (162.858um, 142.560um). Orientation MX
  [INFO MPL-0035] Macro u_central placed. Bounding box (174.864um, 13.504um), (257.902um, 283.502um). Orientation R0

The register bus stations and the ring node now have fences too: rep0 and rep1's bus stations in
the channel between them, rep2 and rep3's with the east update stations, the central engine's
with the south key crossing, and the ring node with the register master in the north channel west
of the central strip.

Fences
------

The first placement kept most stations outside their fences: of the 220 cells of the south key crossing, 2
stood inside it, and none of the ring node's 344. stations.tcl added the instances to the region
itself, and the placers read a fence only through a group, so every region was empty for them. The
script now creates a group in each region. The next run diverged in global placement (GPL-0307),
and so did one with timing-driven placement off. With routability-driven placement off as well,
global placement finished, but the fenced placement then needed 2,729 buffers for 1,405 slew violations
(69 buffers without fences). The placer finished several regions at iteration 0 (GPL-1016), and
we take it that their stations stayed spread along the channel pieces, away from the pins that they
drive. The buffers join no group and must be legalized outside the fences, and detailed placement gave up after 13 minutes::

  [INFO DPL-0035]  wire1251
  [INFO DPL-0035] message limit (1000) reached. This message will no longer print.
  [ERROR DPL-0036] Detailed placement failed.

So ``make -C flow top-place`` stops at detailed placement as the files stand. INCLUSIVE regions
with groups would let the buffers stay beside their stations, and the placer should also be given
the fenced groups' start points near the partition pins. Neither has been tried.

Results
-------

The figures are those of the first run, whose fences the placers did not see. Its database is kept
in ``build/flow/top_nofence_results``.

============================ ==============================
Figure                       fdb_top, stations not fenced
============================ ==============================
Worst setup slack (SS)       +66.5 ps
Setup TNS (SS)               0
Worst hold slack (SS, ideal) +0.2 ps
Placed top cells             6,205 (874 um2)
Utilization                  80.1% with the partitions, 4.3% of the channels
SLVT share                   9.0%
============================ ==============================

No top flop is a scan flop yet (DFFHQNx1), and the top's scan ports are tied. The planned top has
about 10,000 cells.

Worst paths by group, slack at SS:

=========================================== =========
Group                                       Slack
=========================================== =========
register bus response station to master     +66.5 ps
result stations to res ports                +76.8 ps
key ports to west stations                  +122.6 ps
lk_hold                                     +128.8 ps
west stations to key crossing (pipes 2, 3)  +243.7 ps
into rep2 and rep3 key pins                 +339.8 ps
into the replicas' update pins              +376.3 ps
central upd_east_o to east update station   +501.2 ps
ring_clk to clk crossing (800 ps bound)     +485.4 ps
clk to ring_clk crossing (5 ns bound)       +3,716.0 ps
=========================================== =========

The worst path starts at ``g_bus[1].u_response.control_q``, whose QN drives 22 loads, and ends at
``u_reg_master.rsp_data_o[23]`` at 695.0 ps against 761.5 ps. The key crossing for pipes 2 and 3
and the east update stations have more than 240 ps at every stage, so the two-station east branch
is not short of time before the clock tree. A result station's flop drives its port through an
INVx1 and two buffers (res1[19], 379.2 ps against 456.0 ps), because repair left the QN output at
x1 with slack to spare.

Not run: working fences, clock tree and H-tree, hold repair, routing, flat timing against the
partitions' own netlists, the top's scan insertion.

Placement without fences, on the new central abstract
-----------------------------------------------------

A second fenced run with INCLUSIVE regions and groups failed the same way: repair inserted 3,035
buffers in 1,242 nets (RSZ-0038) and detailed placement stopped with DPL-0036 on the ``wire*``
buffers. The fences are now off by default (``FDB_STATION_FENCES ?= 0`` in flow/fdb_top/config.mk)
and the stations are placed freely by the global placer, which puts them in the channels next to
the pins that they join (picture ``runs/fdb_top_place.png``). The run used a4c754c with the central
engine's new abstract (a register on every update-port bit), ``make -C flow top-place NUM_CORES=8``::

  [INFO RSZ-0038] Inserted 205 buffers in 118 nets.
  worst slack max 12.15
  tns max 0.00

============================ ==================
Figure                       fdb_top, a4c754c
============================ ==================
Worst setup slack (SS)       -69.0 ps before the setup repair after detailed placement, +12.2 ps after
Setup TNS (SS)               0 after repair
Hold (FF, ideal clock)       -6.9 ps, 169 endpoints, not repaired before the clock tree
Cells (taps not counted)     5,930, 11.6% SLVT
Utilization                  80.1% with the partitions, 4.3% of the channels by standard cells
============================ ==================

Not checked in this run: the worst paths after repair (the flow's log gives only the figure),
global routing and congestion in the channels, and whether the station placement meets the plan's
channel assignment. These figures rest on placed-partition abstracts with ideal clocks and are
estimates.

Reserved record bits tied in the top
------------------------------------

The early sign-off of the placement above still failed ``constrained`` on ``upd_i[119:114]`` of
rep0 and rep1 and the east station (runs/fdb_central_place_keep.rst). The top now ties those bits
(``RESERVED_BITS`` in rtl/top/fdb_top.sv), and the top was synthesized and placed again the same
way, with fences off::

  [INFO RSZ-0038] Inserted 223 buffers in 121 nets.
  worst slack max 9.80
  tns max 0.00

============================ ==================
Figure                       fdb_top, tied bits
============================ ==================
Worst setup slack (SS)       +10.8 ps after detailed placement, +9.8 ps after the setup repair
Setup TNS (SS)               0
Hold (FF, ideal clock)       -6.7 ps, not repaired before the clock tree
Cells (taps not counted)     5,944, 10.8% SLVT
Utilization                  80.1% with the partitions
============================ ==================

The same items as above were not checked.
