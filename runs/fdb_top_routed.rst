fdb_top: first routed pass, sign-off run, flat timing and clock report
======================================================================

The top was synthesized with the scan threading of d700caf, floorplanned and placed on the first
pass's routed partition views (runs/fdb_partitions_routed.rst), given its clock tree and global
routed with the flow of dc1cc31 and 6e81983. Its H-tree branch nets were renamed in the database
to the ``clk_htree_*`` names that clock_tree.tcl now gives them (a SPEF name clash, see below), and
the detailed route, fill, GDS merge and final report then ran with the flow of cf9505c
(``make finish`` on 6 threads). The sign-off run, flat timing, clock report, target script and
scan shift simulation read that final database; the SDC was that of d359d30, which adds the
scan-link exception described under Flat timing. Layout picture: runs/fdb_top_routed.png (metal
layers M3 to M7; the top's M8 and M9 mesh and the cell layers are left out), now of the second
routed top (make signoff at bcf1c36, below).

Scan
----

The top's 1,724 flops were swapped to SDFH before the floorplan and stitched into chain 4 (1,483
``clk`` flops) and chain 5 (241 ``ring_clk`` flops), with each synchronizer's second stage right
after its first. The four reset synchronizer flops with asynchronous resets stay off the chains.
Chains 0 to 3 run through the partitions (RTL wiring), 5,016 to 5,020 flops each.

The shift simulation (``make -C tests/scan_shift top``) on the final netlists of the top and both
partitions passes::

  fdb_top: 21792 scan flops on chains 0: 5016, 1: 5016, 2: 5016, 3: 5020, 4: 1483, 5: 241; 5052 shifts, seed 1
  SCAN_SHIFT PASS shifts 5052 checks 727662 mismatches 0

Routing
-------

Global routing: the first attempt kept looping in overflow recovery (GRT-0101) on nets that cross
between the west and east channels. 324 top nets have pins on both sides of the central strip, and
317 of them have every pin between the north and south channels, so each must go round the strip
through the north or south channel; nothing can cross it, since the engine blocks M1 to M6 and M7
runs north-south. With a 10% resource reduction (``flow/fdb_top/global_route.tcl``) the route is
clean, 12.4% usage and no overflow. The flow's incremental reroute after repair then stopped on
one pipe 2 key station net (GRT-0232), so the top skips the repair at global route.

Detailed routing took 2 h 32 min on 6 threads and stopped at the cap of 20 iterations with three
``Recheck`` markers (two on M2, one on M3), down from 5,394 after the first iteration. Wire length
341,679 um. Sign-off's routing check passes (6 of 6 items).

Sign-off run
------------

``signoff run signoff/fdb_top.toml --record`` (all checks, both modes, every corner) ended in
SIGNOFF FAIL (1 h 23 min on 5 jobs, most of it DRC on 264 of the die's 1,320 windows). Passed:
lock, size, structure, design, parasitics, corners, grid, constrained, equiv, exceptions, sdc,
placement, power (421.7 mW), macros, bench, coverage, routing, gatesim, rtl, lvs (traced metal, no
device extraction on asap7), mutants and goals; levels is open on the partitions' own open items.
Failed:

- crossings: the top's configuration had no ``[[crossing]]`` entries (257 crossings unlisted). The
  entries are now in signoff/fdb_top.toml (handshake synchronizers, the held command and response
  words as qualified data, the resets, the static half strap), and
  ``signoff run --only crossings`` on the same layout passes (9 of 9 items).
- slack: setup -923.3 ps at SS (821 of 4,637 endpoints), the worst from the register bus master to
  a register bus request station; hold -359.5 ps at SS and -368.8 ps at TT (297 and 325
  endpoints), from the engine's update port into the east update station; output setup -318.5 ps
  (result port 0), output hold -23 ps (scan_out[1]); pulse width -117.7 ps at 33 station clock
  pins.
- clocks: clock slew 491.1 ps at TT (119 of 1,728 pins, limit 60 ps); port-register skew 489.1 ps
  at SS (306 of 356 port registers beyond 40 ps of the mean).
- electrical: 918 pins over the slew limit at SS (worst 2.415 ns) and 129 over the capacitance
  limit, on top nets that go round the central strip.
- ir: 3.95% on VDD and 4.00% on VSS against 3% (27.7 mV at u_rep0, 28.0 mV at u_rep2), with the
  552 bump feed points per rail of flow/fdb_top/power_sources.toml.
- drc: 21,528 V6 spacing markers (45 nm) in the top grid's M2 to M7 via stacks, whose
  ``add_pdn_connect`` has no ``-cut_pitch``; the partitions' M6 to M7 connections have one and are
  clean.

Flat timing
-----------

``scripts/flat_timing.tcl`` on the final netlists of both levels with every level's extracted
SPEF (``make -f scripts/timing.mk flat-timing``, one sta session per mode and corner):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
   * - func, SS
     - -1,085.7 ps, 929 endpoints
     - -375.0 ps, 309 endpoints
   * - func, FF
     - -674.1 ps, 324 endpoints
     - -387.3 ps, 363 endpoints
   * - shift, SS
     - +192.7 ps
     - -375.0 ps, 309 endpoints
   * - shift, FF
     - +394.9 ps
     - -387.3 ps, 363 endpoints

The scan links between partitions now carry a setup-only false path in func mode
(flow/fdb_top/func.sdc). At 800 ps they had been the worst paths of the global-route estimate
(-488 ps) and of repair on a global route (-518 ps into u_rep2/scan_in[2]), since each goes round
the central strip. The exception rests on two facts, which ``make -C tests/scan_links`` checks on
the partitions' final netlists and the flop's Liberty: each partition's ``scan_in[k]`` reaches only
the SI pin of one scan flop, whose SE pin ``scan_en`` reaches through buffers, and that flop's next
state ``(!D * !SE) + (!D * !SI) + (SE * !SI)`` does not depend on SI while SE is 0. The check
refuses a netlist with two chains cross-wired and a flop model that follows SI with SE at 0. Hold
on the links stays checked.

The exception first named both ends of each link, ``-through`` the sending partition's scan_out
pins and then the receiving one's scan_in pins. Sign-off, which reads the partitions as cells,
excepted 788 endpoints with it, but the flat session matched no path with two hierarchical pins
(func setup -1,524.0 ps at SS and -836.8 ps at FF, worst on SI pins in u_rep2 and u_central). It
now names only the receiving scan_in pins, which the sending scan_out alone drives; sign-off's
slack, exceptions, sdc and constrained checks give the same figures with it (788 excepted
endpoints), and the flat figures above are with it. The worst flat setup path now ends on
``u_rep1/entry_word[3]`` (the engine's update port into rep1).

The worst remaining hold path shows the main cause::

  htree_tap_u_rep2/Y          360.8 ps
  station_root_u_rep2/Y       751.0 ps   (390.2 ps)
  ...u_update_east_a.payload_q[122]/CLK   965.4 ps
  slack -375.0 ps (launch u_central/upd_east_o[122] at 385.1 ps)

Clock report
------------

``scripts/clock_report.tcl`` on the same data:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - tap arrival spread
     - 20 ps
     - 146.3 ps (rep0 and rep1 222.8, central 230.5, rep3 361.4, rep2 369.0)
     - 126.5 ps
   * - insertion delay, largest
     - 595 ps
     - 1,179.1 ps (mean 546.9)
     - 928.0 ps
   * - skew over 21,608 register and SRAM clock pins
     - 100 ps
     - 764.8 ps
     - 659.1 ps
   * - partitions' mean insertion, spread
     - 15 ps
     - 203.6 ps
     - 152.2 ps
   * - stations against the partition that they feed
     - 20 ps
     - up to 438.6 ps (rep2)
     - up to 431.3 ps
   * - ring_clk skew (243 pins)
     - none
     - 48.8 ps
     - 27.7 ps

Causes found
------------

- The tree builder moves the driver of each net that it builds to the centre of that net's sinks.
  The station roots are such drivers: the rep2 root went from its tap at (344.6, 151.1) to
  (320.2, 217.2), inside the partition, and legalizing left it at (268.5, 217.3), 143 um from the
  tap; the engine's root moved 77 um. The tap net then carries 390 ps at SS. Found by printing the
  roots' places before and after ``clock_tree_synthesis`` on the placed top. Post-CTS now puts each
  root back beside its tap (flow/fdb_top/post_cts.tcl); on the placed top the station means then
  come within 5 to 22 ps of their targets at the estimate.
- The east H-tree branch buffer shows 190 ps at SS against 48 ps on the west branch, although the
  two branch nets carry 18.5 and 28.8 fF and about 2.2 and 1.9 kOhm. Not yet explained.
- The partitions' mean insertion differed by 48 ps at SS (runs/fdb_partitions_routed.rst). The
  top now pads the earlier partition's clock pin to the latest one by the extracted figures in the
  views, taking out a buffer that overshoots by more than it closes.
- The core reset synchronizer's output fans out to every top station. After global routing it
  reached the pipe 2 key station at 2,116 ps (-982 ps at SS by the global-route estimate), through
  a 533 ps wire segment that goes round the strip.
- Placement-based repair draws the nets that must go round the central strip straight across it,
  so they come out of global routing unbuffered (slew up to 2.4 ns).

Repair on a first global route (tried, switched off)
----------------------------------------------------

``flow/fdb_top/global_route.tcl`` can route once, repair with the global-route parasitics and leave
the flow's own global route to route the repaired design from the start (``FDB_GRT_REPAIR``).
Without ``-allow_congestion`` the repair's incremental reroutes stopped with GRT-0232, as the
flow's own repair had. With it, repair_design inserted 1,076 buffers on 401 nets and repair_timing
and hold repair ran (381 hold buffers), but the new nets had been routed straight across the strip
in overflow, and after the final route the core reset path still missed by 937 ps by the
global-route estimate (982 ps without the hook), for 50 minutes more at the global-route stage.
It is off (``FDB_GRT_REPAIR = 0``).

Second pass of the top, to global route (estimates)
---------------------------------------------------

``make signoff`` in the clean clone went on to the top on the second pass's partition views (whose
replica is the invalid one, see runs/fdb_partitions_routed.rst; its timing views are not affected
by the SRAM's clock source), with the flow of 75c2628: station roots back at their taps,
partition padding by the extracted insertion, repair on the first global route off. After the
tree the flow's placement estimate gave::

  Partition u_rep0: clock pin plus insertion 459.7 ps against the latest 474.1 ps, 0 delay buffers
  Partition u_central: clock pin plus insertion 470.3 ps against the latest 474.1 ps, 1 delay buffers
  Stations on the u_rep2 tap: 399 registers, mean arrival 467.0 ps, target 474.0 ps, 1 delay buffers

``scripts/estimate_top.tcl`` wrote the top's netlist and a placement-estimated SPEF, and the clock
report and flat timing read them with both partitions' extracted SPEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree, SS
     - after the tree, FF
   * - tap arrival spread (20 ps)
     - 37.0 ps
     - 19.2 ps
   * - insertion, largest (595 ps)
     - 527.8 ps
     - 370.5 ps
   * - skew (100 ps)
     - 115.7 ps
     - 97.3 ps
   * - partitions' mean insertion, spread (15 ps)
     - 25.3 ps
     - 21.5 ps
   * - stations against their partition (20 ps)
     - up to 64.9 ps (rep2)
     - up to 56.3 ps

Flat timing on the global-routed database with the same estimate and the scan-link exception on
the receiving pins: func setup -262.7 ps at SS (281 endpoints) and -58.8 ps at FF (3), worst into
the engine's learn port (``u_central/learn_port_q[10]``); hold met (+30.9 and +12.2 ps at SS and FF); shift met. With the
two-pin form, which the flat session did not match, it had read -805.7 ps on the rep3 to engine
scan link. The run was stopped in this top's
detailed route, so there is no extracted figure for it.

Third pass of the top, on the third pass's partitions (to global route)
-----------------------------------------------------------------------

The top was built in the clean clone of the partitions' third pass (runs/fdb_partitions_routed.rst)
with ``make -C flow top-views NUM_CORES=14``, after each change below, from the stage that the
change touched. Findings and changes, in order:

- V6 spacing in the top grid: the M2 to M7 stacks used a V6 array with 34 nm spacing
  (``via6_7_544_36_1_8_66_66``). ``add_pdn_connect -cut_pitch 0.078`` gives 46 nm
  (``via6_7_544_36_1_7_78_78``), read back from the vias that pdngen made on the top floorplan.
  Sign-off's DRC has not run on it yet.
- The east taps' extra delay: the tree builder's clock-net repair (``-repair_clock_nets``) put one
  repeater on the H-tree's root net in the west column channel (``wire1003`` in the second pass,
  ``wire1567`` in the third) and drove the east branch buffer from it, a net that must go round the
  strip. That explains the east taps' 139 to 146 ps after extraction in the first routed pass, and
  on the third pass's partitions global routing could not fit it (GRT-0116, 13,247 M6 overflow).
  The tree now has a buffer at each mouth of the south channel (``htree_mouth_west`` and
  ``htree_mouth_east``) and its nets down to the branch buffers are dont_touch
  (flow/fdb_top/clock_tree.tcl).
- Station sinks east of the strip took the engine's tap, which stands in the south channel under
  the strip; their leaf nets were driven from the west and could not be routed round it (six
  ``clknet_*_clk_station_u_central`` nets over the strip, found by a global route with
  ``-allow_congestion`` and the nets' guides). East sinks now hang only from the east taps.
- Clock nets route on M4 to M7 (M6 and M7 before).
- Channel repeaters (flow/fdb_top/channel_repeaters.tcl, ``FDB_CHANNEL_REPEATERS``): every net from
  one half to the other gets a buffer at each mouth of the channel that it is to take, so that the
  placement estimate follows the way round the strip (317 nets). Repair now sees the detours: the
  worst setup slack after the tree read -355 to -389 ps against -165 ps without the buffers, the
  worst paths being the static ``half`` input into rep2 and rep3 (-382 ps) and the core reset into
  the key and result stations (-223 to -302 ps). Three trials on the way: inserted ahead of
  repair_design they missed the cells that global placement had left over the strip; timing
  repair's buffer removal took 16 to 24 of them out and the nets it joined ran straight across the
  strip (now ``SKIP_BUFFER_REMOVAL = 1``); with a far buffer alone repair put long-wire repeaters at
  the corner of an L across the strip. With all of the above, global routing still ended with
  overflow (GRT-0116, about 18,000 on M6 in its table), with no net left over the strip. A rerun of
  that case in a scratch folder (flow of 225d998 with ``FDB_CHANNEL_REPEATERS=1``) ended the same (18,179),
  and its final congestion report names six gcells, each one track over, all in the west middle
  channel at x = 78 um: the engine's west update bus, the learn bus, the register bus and the rep0
  and rep1 station clocks cross there, and with the repeaters repair put 96 long-wire buffers in
  that channel against 66 without. The router also took the non-default rule off the rep1 station
  root net to make room. Why the table counts about 18,000 for those six gcells is not known.

Without the channel repeaters (``FDB_CHANNEL_REPEATERS = 0``, now the default) and with the other
changes, global routing of the third pass converged with no overflow after 26 extra iterations
(8 min 47 s), and detailed routing started at 19:36 on 14 threads. Its first iteration took 19 min (5,431 violations); it was stopped at 19:56, since the first pass's router had needed 2 h 30 min and the result could not be signed off in the session. The placement estimate after
the tree read -173.0 ps (worst setup); a timing session on 5_1_grt.odb with global-route
parasitics (the flow's layer settings, ``estimate_parasitics -global_routing``) read the detours:

- setup -1,321.3 ps at SS into ``g_pipe[1].g_west_pipe.u_result_cross_a.control_q``, then the other
  stations' reset-loaded control registers (-843 to -1,014 ps), the ``lk_hold`` output (-991 ps),
  the register bus responses (-785 to -833 ps) and the engine's update port into rep0 and rep1
  (-775 ps); total -116.6 ns;
- hold -62.8 ps.

The core reset, as in the first pass, is the worst path once the routes go round the strip.

A last trial put the repeaters back with a global-route layer adjustment of 0.05 in place of 0.10
(``FDB_GRT_ADJUSTMENT=0.05 FDB_CHANNEL_REPEATERS=1``, scratch folder, from the tree of the same
placement with repeaters): global routing converged with no overflow after 23 extra iterations.
The same timing session with global-route parasitics read setup -393.3 ps at SS (the static ``half``
input into rep2 and rep3; the core reset into the stations -288 to -317 ps), total -15.0 ns against
-116.6 ns without the repeaters, and hold -142.8 ps against -62.8 ps. Whether detailed routing
closes with the smaller adjustment is not known; the default stays at 0.10 with the repeaters off
until a routed run shows it.

Detailed route of the third pass with the channel repeaters
-----------------------------------------------------------

The global-routed database of that last trial (flow of df1b97c with ``FDB_CHANNEL_REPEATERS=1
FDB_GRT_ADJUSTMENT=0.05``) went on to detailed routing on 10 threads at 21:17. The router's
violation count fell slowly, and from the fifth iteration on it ran on one or two threads, with
single worker boxes taking up to 18 minutes. It was stopped at 01:04 in its fifteenth iteration,
since the RTL below had changed and the route could not end in the session:

========= ========== =============
Iteration Violations Report written
========= ========== =============
0         6,283
3         841
5         675        22:05
10        428        22:50
13        299
14        307
========= ========== =============

The iteration-10 report places 424 of its 428 markers (shorts, end-of-line keep-outs, spacing) in
two spots: the west middle channel at x = 70 to 80 um, y = 140 to 150 um, inside the span where
rep0 and rep1 face each other with their south-edge pins (update, learn, register bus: about 300
pins in 41 um of the 151 um edge), and the west end of the east middle channel at x = 280 to
310 um, next to its mouth, where the engine's east update port and the learn links of rep2 and
rep3 turn in.

Top timing at global route, and two RTL changes
-----------------------------------------------

A timing session on that global route (SS, global-route parasitics) showed three kinds of paths:

- the core reset, from the one ``core_rst_n`` register to every station's control bits, crossed
  the central strip three times on its way (three ``channel_near``/``channel_far`` pairs on one
  path) and ended at -317 ps in ``g_pipe[0].u_key_west``; all stations took it from one register;
- the static ``half`` input reached ``u_rep2/half_i`` at -393 ps, timed as a key input (360 ps
  outside) with the wire round the strip;
- stations that wirelength put on the wrong side of the strip: the pipe 2 and 3 key stations
  (``u_key_west``, -280 ps, key pins on the west edge) east of it, and the pipe 0 result station
  (``res0`` -202 ps) west of it. Hold was -142.8 ps into ``g_pipe[3].u_result_east``, whose leaf
  clock net is long once routed (718 ps of latency against 494 ps in the placement estimate).

These reports ask for two RTL changes after the freeze, both in the top:

- each station takes the core reset through a register of its own (``reset_n_q`` in
  ``fdb_station``), fed from ``top_rst_station_n_q``, so the reset net ends at one register beside
  each station; the release edge is unchanged (edge 4, doc/spec/top.rst, Resets);
- ``half`` passes ``half_west_q`` (rep0, rep1, the register master) and ``half_east_q`` (rep2,
  rep3), registers without reset; the strap is static, so no port sees the two cycles.

The func SDC also gives rep0's ``scan_in`` pins the same setup-only exception as the other scan
links (tests/scan_links proves it on the replica's netlist, the same for every copy): the top's
``scan_in[1]`` port to ``u_rep0/scan_in[1]`` was at -143 ps.

The bench passes on the new RTL (16 of 16), and so do mutants and coverage at the top
(``signoff run --only lock,design,bench,mutants,coverage``). The flow of df1b97c with the same two
settings, on the new RTL from synthesis to global route (scratch build), reads at global route:

=========================== ================== ===================
Figure (SS, global route)   df1b97c RTL        reset and half
=========================== ================== ===================
Worst setup slack           -393.3 ps          -253.0 ps
Total negative slack        -15.0 ns           -9.4 ns
Worst hold slack            -142.8 ps          +33.3 ps
Layer usage                 13.7% (23 extra)   10.9% (10 extra)
Overflow                    0                  0
=========================== ================== ===================

The worst paths left are the pipe 2 and 3 key stations east of the strip (key3[49] to
``g_pipe[3].u_key_west``, -253 ps, with 301 ps on the port's own net) and the learn ports into the
engine (-122 ps).

Station placement trials
------------------------

Four ways of holding the stations in their channels were tried on the new RTL, judged at global
route; none is kept.

- Moving every station's registers into its channel piece after global placement, before
  legalization (the channel pieces of the old fence script): global route clean at 13.7% usage,
  but setup -247.5 ps, total -26.4 ns, hold -72.3 ps. The inverter behind each register's QN and
  the scan links stayed where global placement had put them, so ``half_west_q`` crossed the strip
  twice on its way to rep1, and the stations' mean clock arrival rose to 627 ps against 480 ps.
- The same, taking the QN inverters and buffers along: setup -696.4 ps, total -48.3 ns, hold
  -230.0 ps.
- Holding the registers in place (FIRM) through global placement, with the chains stitched after
  them: with every station held, global routing was still in its third round of 30 extra
  iterations after 25 minutes and was stopped. With only the west key and east result stations
  held, it ended with overflow (GRT-0116, 12,763, 11,298 of it on M6, in the channel east of the
  strip beside rep2).
- The same with each register held beside its own port (the key pin or the result pin): stopped in
  its second round of extra iterations.

A fifth trial kept cells out of the replicas' pin fields in the middle channels (soft placement
blockages over the 47 um where their south-edge pins face each other) to ease the detailed router
there. Global routing converged (29 extra iterations, 12.2% usage), but setup fell to -888.4 ps
(total -80.4 ns): the learn links into the engine and the update bus into rep0 and rep1 lost the
places of their repeaters. It was stopped, and the blockages are not kept.

Replica pins over 140 um (trial)
--------------------------------

To thin the pin field, the replica was rebuilt in a scratch folder with its south-edge pins spread
over 140 um of the edge in place of 80 (``make -C flow replica-views PINS_SOUTH_SPAN_UM=140``, flow
of df1b97c). It routed clean (0 violations, detailed route 1 h 3 min against 1 h 8 min). The same
sta session on both replicas' final netlists and SPEF (func SDC, test pins held) reads:

=========================== ============== ===============
Figure                      80 um (third)  140 um (trial)
=========================== ============== ===============
Worst setup slack, SS       -2.3 ps        -1.8 ps
Total negative slack, SS    -3.5 ps        -1.8 ps
Worst hold slack, FF        -18.1 ps       -17.2 ps
=========================== ============== ===============

The top on that replica and the third pass's engine, with the RTL and flow of a68472e (scratch
build), passes global routing with 10 extra iterations and 10.8% usage, and reads setup -265.6 ps,
total -9.5 ns and hold -36.9 ps at global route (-253.0 ps, -9.4 ns and +33.3 ps with the 80 um
replica). Its detailed route (6 threads, from 01:43) converged much faster in its first
iterations:

========= =============== ===============
Iteration 80 um replica   140 um replica
========= =============== ===============
0         5,848           5,095
1         1,858           1,263
2         1,809           963
3         758             269
4         671             131
5         546             102
6         502             88
7         386             76
========= =============== ===============

It was still running when these records were written (02:50, 46 markers a third of the way
through iteration 8). The replica's south-edge span is now 140 um
(flow/fdb_replica/config.mk); the partitions' recorded figures are still those of the third pass at
80 um, and the top's hold at global route (-36.9 ps) has not been looked at yet.

Detailed route with the reset and half changes
----------------------------------------------

The global-routed database of a68472e's flow and RTL (the ``fdb_top_grt4`` row) started detailed
routing on 8 threads at 00:18. It converged faster than the third pass's route but had not ended
when these records were written (02:15); its markers stood in the same two places at iteration 5:

========= ========================= =========================
Iteration Third pass (df1b97c RTL)  reset and half (a68472e)
========= ========================= =========================
0         6,283                     5,848
3         841                       758
5         675                       546
10        428                       318
12        324                       192
========= ========================= =========================

Other figures
-------------

Hold buffers are 7.09% of the top's standard-cell area (1,035 cells, 105.6 of 1,490.0 um2) and
SLVT 9.78% of its 7,621 cells (``scripts/check_targets.tcl`` on 6_final.odb). The end-to-end IR sum
is in the README's table of targets.

Second routed top: make signoff at bcf1c36
------------------------------------------

``make signoff NUM_CORES=14`` ran in a clean clone of bcf1c36 (replica pins over 140 um, the
stations' reset registers and the half registers of f9f48ec, channel repeaters, a 0.05 layer
adjustment), from 03:04 to 06:49, 3 h 46 min, and ran every step to its end (build/signoff/summary.txt:
9 steps pass, 5 fail). The picture runs/fdb_top_routed.png is now of this run's GDS (M3 to M7).

=============================== ============ =================================================
Step                            Time         Result
=============================== ============ =================================================
partitions to views (7 threads) 1 h 12 min   routed clean; runs/fdb_partitions_routed.rst
top, synthesis to global route  11 min       converged, no overflow left
top, detailed route             1 h 28 min   20 iterations, 5 markers left (below)
top, fill, GDS, report, views   5 min
sign-off fdb_replica, central   21, 28 min   SIGNOFF OPEN, OPEN (beside the top's build)
sign-off fdb_top (14 threads)   33 min       SIGNOFF FAIL (below)
flat timing, clock report       4 min        FAIL, FAIL (below)
hold-buffer and SLVT script     4 s          replica FAIL (10.93%), central and top PASS
top IR stand-in and bad input   4 min        PASS (1.35% VDD, 0.89% VSS), PASS (refused)
IR sum                          1 s          FAIL (from the command's top figures)
scan-link proof, scan shift     6 min        PASS, PASS
=============================== ============ =================================================

Detailed route markers by iteration (the first eight as in the 140 um trial above, since the run
repeats exactly)::

  0: 5095  1: 1263  2: 963  3: 269  4: 131  5: 102  6: 88  7: 76  8: 39  9: 39  10: 37
  11: 37  12: 9  13: 8  14: 8  15: 8  16: 12  17: 12  18: 5  19: 5  20: 5

The five left are four shorts on M3 to the grid's VDD and VSS via stacks in the west middle
channel's pin field (x 84 to 90 um, y 144 to 146 um: nets _0146_, learn[89], net597 and
clknet_leaf_26_clk_station_u_rep1) and one M3 spacing marker at (262.3, 141.5) um.

Sign-off (``build/signoff/signoff_fdb_top.log``), against the first routed pass:

=================================== ============================ ===================================
Figure                              First routed pass            make signoff at bcf1c36
=================================== ============================ ===================================
verdict                             FAIL                         FAIL (see below)
setup, SS                           -923.3 ps, 821 ends          -294.9 ps, 319 ends (total -19.6 ns)
setup, TT / FF                      -769.2 / -674.1 ps           -227.5 / -184.4 ps
hold, SS / TT / FF                  -359.5 / -368.8 / -378.1     met / -8.1 / -27.2 ps (11 ends)
output setup, SS                    -318.5 ps                    -131.9 ps (lk_hold)
output hold                         -68.7 ps at FF               met
minimum pulse width                 -117.7 ps                    met
port skew, SS                       489.1 ps                     107.0 ps (limit 40)
clock slew, TT                      491.1 ps, 119 pins           220.3 ps, 2 pins (limit 60)
data slew, SS                       918 pins, 2.415 ns           172 pins, 1.049 ns
capacitance                         129 pins                     met
DRC                                 21,528 V6 spacing            pass (264 of 1,320 windows)
LVS                                 pass                         4 shorts (the router's markers)
routing                             pass                         4 shorts, 1 spacing
crossings                           listed since                 2 items (below)
IR, VDD / VSS (command, tool:)      3.95 / 4.00%                 3.94 / 4.15%
bench, gate-level, equivalence,     pass                         pass
coverage, mutants, power, SDC
=================================== ============================ ===================================

Excerpts from the run (key, then the command's text):

- ``slack setup/func/SS``: -0.29491 ns, key2[66] to g_pipe[2].u_key_west.payload_q[66]/D; 319 of
  4691 endpoints miss, by 19.55 ns in all. The worst paths are the key ports of pipes 2 and 3 into
  their west key stations, which placement put far from the ports (the port net of key2[66] has
  a 331 ps wire at TT).
- ``slack setup/shift/SS``: -0.020674 ns, u_ring_reset_sync.rst_n to
  u_reg_master.u_ring_rst_sync.stage1/D, a max-delay path that goes round the central strip.
- ``slack hold/func/FF``: -0.027193 ns, u_rep3/res_o[18] to
  g_pipe[3].u_result_east.payload_q[18]/D; 11 of 4711 endpoints.
- ``clocks port_skew/func/SS/clk``: 0.10704 ns (at most 0.04), g_pipe[3].u_result_east
  payload_q[9]/CLK at 0.5151, mean 0.4081; 51 of 355 port registers over.
- ``electrical slew/func/SS``: 172 pins over; worst g_pipe[3].u_key_west.payload_q[61]/D
  1.049 ns.
- ``crossings unlisted/func``: g_bus[0].u_request.reset_n_q (clk) to
  u_ring_node.u_core_rst_sync.stage1 (ring_clk).

The verdict was FAIL on three counts besides the misses: pending rows that nothing fails under any
more (the capacitance, output-hold, minimum-pulse-width, SS-hold and V6-spacing rows of the first
pass), the crossing, and the shorts, which had no rows. The pending rows now describe this run.

The crossing: synthesis merged ``core_rst_n`` (a register without ``keep``) into the stations'
reset registers, which f9f48ec added with the same input. The merged register
``g_bus[0].u_request.reset_n_q`` then fed the ring node's reset synchronizer, which the crossing
entry names by ``core_rst_n``, and it also drove a station, lk_hold and the register bus master
across the die. RTL change after freeze, on this report: ``core_rst_n``'s register carries
``(* keep *)``. The top's synthesis through ``make -C flow top-early-synth`` then keeps
``core_rst_n$_DFF_P_`` beside the 28 stations' ``reset_n_q`` registers. Not yet rebuilt or run
through sign-off's crossings check, which needs a routed top.

Flat timing (scripts/flat_timing.tcl, both partitions' final netlists and SPEF):

========= ========================= ========================= ========================
Mode      setup SS                  setup FF                  hold SS / FF
========= ========================= ========================= ========================
func      -389.1 ps (567 ends)      -188.5 ps (34)            6.2 / -29.5 ps (10)
shift     -20.7 ps (1)              275.9 ps                  6.0 / -29.5 ps (10)
========= ========================= ========================= ========================

Across partitions at SS, the learn links from each replica into the engine miss by up to
389.1 ps (rep1, all 70 endpoints) and the update bus from the engine into rep0 and rep1 by up to
288.8 ps (67 and 70 of 125 endpoints); these links have no top station.

Clock report (scripts/clock_report.tcl; limits in brackets):

============================== ============= ============= ==========
Figure                         SS            FF            Limit
============================== ============= ============= ==========
tap spread                     26.6 ps       12.1 ps       20
insertion, max                 547.7 ps      378.4 ps      595
skew across the hierarchy      156.0 ps      120.7 ps      100
partitions' mean insertion     14.7 ps apart 14.3 ps apart 15
stations off their partition   55.2 ps       39.0 ps       20
ring_clk skew                  15.4 ps       12.1 ps
============================== ============= ============= ==========

The taps now stand 213.8 to 240.4 ps at SS (the east taps' extra 139 to 146 ps of the first pass
are gone); the engine's tap is the latest.

Targets: hold buffers 5.11% of the top's cell area (796 cells), SLVT 11.68% of 8,274 cells. The
top's IR stand-in reads 1.35% (VDD) and 0.89% (VSS); the IR sum from the command's figures reads
4.56% and 5.12% end to end, 1.97% and 1.86% with the stand-in's. Scan shift through every chain of
the final netlists passes, and the scan-link proof passes with its two refused bad inputs.

With the pending rows brought up to date, the top's sign-off ran again on the same layout in the
same clone (``--out build/signoff/fdb_top_open``, ``--record``, 11 threads, 41 min): SIGNOFF OPEN,
20 checks pass; open: crossings, routing, IR, LVS, slack, clocks, electrical and levels, each with
the figures above. DRC passed again (264 of 1,320 windows).

Crossings on the kept core_rst_n
--------------------------------

To check fec92d7's RTL change without a second detailed route, the top was built in a clean clone
of 446d939 on make signoff's partition views through global routing and the final stages with
``SKIP_DETAILED_ROUTE=1`` (6 threads, 16 min), and sign-off's crossings check alone ran on it
(``signoff run signoff/fdb_top.toml --only crossings``, a PARTIAL run, so no sign-off). All nine
crossing items pass: the reset entry finds ``core_rst_n`` again and nothing is unlisted. The check
failed only on the two pending rows of make signoff at bcf1c36, under which nothing fails on this
build; the rows stay, since they describe the layout that the README's figures come from.

Route ECO trial
---------------

flow/fdb_top/route_eco.tcl takes the signal nets that the detailed router's marker report names,
removes their wires and routes them again from the guides, with the detailed route stage's
arguments; every other net keeps its wires. It ran on make signoff's routed top (5_2_route.odb)
from a scratch driver on 5 threads, with the same steps as flow/fdb_top/route_eco_run.tcl
(``make -C flow top-route-eco``, which has not itself run on a routed top; its plumbing was run
with no rounds, and refuses a missing marker report). Markers by iteration of the first round
(06:52 to 08:15)::

  0: 169  1: 83  2: 80  3: 8  4: 8  5: 13  6: 2  7: 2  8: 2  (9 skipped)  10: 2  11: 2
  (12 to 14 skipped)  15: 2  16: 1  17: 1  18: 1  19: 1  20: 1

Four of the five markers are gone. The one left is a short at the same place as before:
``clknet_leaf_26_clk_station_u_rep1`` at (89.68, 145.26) um, where the pin of clkload83 lies on
the top grid's VSS via stack. ``_0146_``, the other stubborn short, at (84.10, 146.07) um (the pin
of rebuffer1232, driven by pipe 2's second key crossing station, which placement put in the west
middle channel, on a VDD stack), cleared at iteration 16. The second round, on that clock net
alone, was stopped in its first iteration. Rerouting cannot move a pin: the cells must keep off
the stacks' columns in the channels. The routed database of the trial is not carried further (no
fill, GDS or sign-off), and the ECO is not part of the flow.

Timing-driven global placement (trial)
--------------------------------------

The flow of bcf1c36 with ``GPL_TIMING_DRIVEN=1``, from global placement onwards, on the 140 um
replica trial's views (scratch build). Global placement ran two timing-driven rounds (repair_design
+8.6% and +1.5% of the movable area), and global routing converged. The same side session at SS as
for the 140 um trial (global route again at 0.05, SS views only):

========================== ================== ==================
Figure                     default (trial)    timing-driven
========================== ================== ==================
worst setup slack          -265.6 ps          -700.1 ps
total negative slack       -9.46 ns           -7.13 ns
violating endpoints        186                215
worst hold slack at SS     -36.9 ps           -15.2 ps
pipe 2 key station, x      median 37 um       median 10 um
pipe 3 key station, x      median 172 um      median 166 um
========================== ================== ==================

Timing-driven placement put pipe 2's west key station beside its port, but the worst path then
was key2[67] into that station's control bit through one input buffer driving 610 ps of wire
(1.82 ns slew); pipe 3's station stayed by the strip. Not kept.

Top IR: where the command puts the partitions' sinks
----------------------------------------------------

The command's IR run of the top (make signoff at bcf1c36, ``build/signoff/fdb_top/ir``) was read
against the routed top's grid with ``make -f scripts/timing.mk ir-sinks``, which runs
scripts/ir_sinks.tcl on 6_final.odb and scripts/ir_sinks.py on the run's current files and the
partitions' LEF (15 s, 1 thread; ``FDB_TOP_DB``, ``FDB_IR_RUN`` and ``FDB_PARTITION_VIEWS`` pointed
at that run's build). In the LEF each rail is a set of M6 RECTs 0.288 um wide and 5.4 um apart, 24
per rail on the replica (148.7 um long) and 50 on the central engine (80.7 um long). Every V6 via
of the database on those pins appears in the run's current file as an M6 to M7 node, and the pins'
M6 segments in the run end on the vias and on one more node per pin:

========= ==== ==== ================ ===== ============== ======== ======== =====
Partition Rail V6   Via x (um)       Pitch Sink x, y (um) Farthest Heaviest Sunk
               vias                  (um)                 via (um) M6 (mA)  (mA)
========= ==== ==== ================ ===== ============== ======== ======== =====
u_rep0    VDD  336  19.44 to 159.84  10.8  87.38, 280.74  72.46    3.69     116.8
u_rep1    VDD  336  19.44 to 159.84  10.8  87.38, 16.38   72.46    3.42     116.8
u_rep2    VDD  336  278.64 to 419.04 10.8  344.95, 172.74 74.09    4.85     116.8
u_rep3    VDD  336  278.64 to 419.04 10.8  344.95, 75.78  74.09    4.79     116.8
u_central VDD  350  181.44 to 246.24 10.8  216.13, 274.68 34.69    2.19     120.0
u_rep0    VSS  336  14.04 to 154.44  10.8  87.38, 220.95  73.34    4.01     116.8
u_rep1    VSS  336  14.04 to 154.44  10.8  87.38, 22.17   73.34    4.08     116.8
u_rep2    VSS  336  273.24 to 413.64 10.8  344.95, 280.35 71.71    3.16     116.8
u_rep3    VSS  336  273.24 to 413.64 10.8  344.95, 16.77  71.71    3.27     116.8
u_central VSS  400  176.05 to 251.64 10.8  216.13, 117.70 40.08    2.04     120.0
========= ==== ==== ================ ===== ============== ======== ======== =====

The vias stand on every pin, 14 to a replica pin and 7 (VDD) or 8 (VSS) to a central pin, the
first and last at most 8.1 um from the ends of a replica pin and 10.3 um from those of a central
pin. The sink is the node with the most current into it. On every pin of every partition that
node lies at the partition's middle x (87.384 um for the west replicas, 344.952 um for the east
ones, 216.13 um for the engine) and carries no via. The farthest via is measured along the pin to
that node, and the heaviest M6 segment is the one beside a sink. The sunk current is the
partition's power at 0.7 V (81.8 mW for a replica, 84.0 mW for the engine). The vias carry 0.1 to
1.3 mA more than that, because the pins also pass some of the top grid's own current from one via
to the next.

Read together, the top's grid reaches every partition pin along its whole length at 10.8 um, but
the command draws each pin's whole share from one point in the partition's middle. So the current
of a replica pin runs up to 74 um along a 0.288 um M6 wire, with up to 4.85 mA in its last
segment, and the drop along that wire is counted in the top's figure although inside the partition
the pins are fed all along by the partition's own grid, which its own run measures. This is the
evidence behind the 'tool:' rows fdb_top:ir:drop/VDD and drop/VSS. The script does not give the
drop along the pins, since the run's voltage file holds instance terminals only.

The script fails on any input that it cannot read, on a count of vias or pins in which the
database, the LEF and the run disagree, and when no sink node is found.
``make -f scripts/timing.mk ir-sinks-fails`` gives it the run's VDD currents without the Current
column and passes only if it is refused::

  error = .../build/ir_sinks/fails/VDD.current.csv has no column 'Current'
  verdict = FAIL

Both targets run in make signoff (scripts/signoff.sh), after the top's sign-off run.

Third pass of the top: stations at planned places (global route)
-----------------------------------------------------------------

These trials ran the top's flow on the fourth pass's partition views (make signoff at bcf1c36),
with the RTL of the batch after freeze (runs/fdb_rtl_batch.rst, runs/fdb_rtl_central_batch.rst)
from the second trial on, 5 or 6 threads each, and were judged at global route with the global
router's parasitics at SS.

The global placer had put the stations where their nets pulled them, not on the channel routes:
the pipe 3 west key station at x = 193 um against its ports at x = 0, the pipe 2 crossing stations
spread over 250 um, and the engine's register bus stations inside the strip's outline, whence
legalization moved them round it. ``flow/fdb_top/place_stations.tcl`` now runs before global
placement and scan stitching. It finds every station's registers by name and each register's pin
by tracing its data back (or its output forward) through up to three single-input cells to a port
or a partition pin, and puts the register on the free site nearest that pin inside the station's
box in its channel, a register every 2.7 um so that the QN inverter fits beside it. The registers
are held (FIRM) through the rest of the flow. Crossing stations with no pin of their own are
spread along their box in bit order. The boxes follow the architecture's routes: the west key
stations and ``lk_hold`` at their ports, the pipe 2 and 3 first crossing stations in the south
channel and the second beside their replicas' key pins east of the strip, the pipe 0 and 1
result crossings in the channel west of the strip (the second at its north end, where the results
turn east), the east result stations at their ports, the engine's register bus stations under its
pins, and the reset synchronizers below the reset pins. The same script puts hard placement
blockages under the grid's M7 straps in the channels, one site wider on each side, since the
routed top's last shorts were cell pins under the M2 to M7 via stacks. A tap cell under a strap
keeps its site (a blockage over it made detailed placement fail, DPL-0004 "Placed in rows check
failed (168)"). The scan chains now snake through eight columns of the die in turn, since in rows
across the whole die one link ran 420 um from the west key station to the east result station
(-227.8 ps on its SI pin in the first trial).

The clock script builds a root of its own beside its tap for every station, and the post-tree
script brings each station's mean to its partition's target in rounds, all stations at once (one
station tree a tap had put station registers up to 55 ps from their partition's mean). The tree
builder puts a buffer at least every 50 um, off the partitions (``-distance_between_buffers 50
-obstruction_aware``): without it the stations 200 um from their tap came 80 to 120 ps after
their target. The H-tree's east taps and the engine's branch buffer move until the estimated
arrival at every partition pin is within 1 ps of the west pins'. The tree builder no longer
repairs other clock nets, since it put wire buffers on the balanced tap nets (the partitions'
pins then spread over 20 ps), and the tap nets are dont_touch once the partitions' delay buffers
are in.

========================== ============ ============ ============ ============ ================
Figure (global route, SS)  bcf1c36      first trial  second       fifth        sixth
========================== ============ ============ ============ ============ ================
overflow                   0            0            0            not ended    0
extra iterations           29           11           11           73, stopped  13
worst setup slack          -265.6 ps    -227.8 ps    -148.8 ps                 -124.5 ps
total negative slack       -9.4 ns      -6.65 ns     -2.86 ns                  -2.53 ns
endpoints missing          n/a          231          73                        77
========================== ============ ============ ============ ============ ================

The first trial (``top_a``, RTL of bcf1c36) placed the key and result stations; the second
(``top_b``) added the RTL batch, the crossing stations' new places, the engine's bus stations,
the column scan order and the branch balance; the third and fourth stopped at a script error in
the post-tree station rounds; the fifth (``top_e``) also held the replicas' register bus stations
beside their pins in the middle channels, and global routing overflowed at the east middle
channel's mouth, where those stations met the learn and update buses (GRT-0101 rounds did not
end and the run was stopped); the sixth (``top_f``) leaves those stations to the placer. In the
sixth, 39 of the 77 missing endpoints are learn link pins into the engine (``u_central/lrn0_i``,
worst -124.5 ps), the partitions' budgets of 400 ps outside at both ends (runs/fdb_partitions_budgets.rst);
32 are the register bus master's response registers (-61.2 ps), whose responses from the far side
of the strip go round it; and ``half_west_q`` (-89.8 ps), placed east of the strip. The west key
stations, at -24.3 to -295 ps in the earlier passes, meet setup. Hold is met at SS (+20.5 ps) and
misses by 7.8 ps at FF (-8.9 ps in the second trial, -149.7 ps in the first).

A seventh trial (``top_g``) put the register bus master in the south channel under the strip,
about 250 um from every bus station, and the two ``half`` registers at the west pin and beside the
east replicas' strap pins. Global routing did not end its third round of extra iterations: the
master's bus to the east stations ran up the channel east of the strip beside rep3's key pins,
where the overflow gathered (x 260 to 300 um, y 100 to 140 um). It was stopped, and the master is
left to the placer; the ``half`` registers stay placed, untried at global route.

At the global router's parasitics the partitions' clock pins plus their own insertion agree
within 2.4 ps after the tree at placement estimates, and at global route they spread over 27.9 ps
at SS (east pins earlier, as in the extracted bcf1c36 top), so the branch balance by placement
estimate does not hold through routing. The station trees are within 16 ps of their partition's
target, except the replicas' register bus stations, whose registers the placer spread over 100 um
of the middle channels (up to 67 ps).


Next
----

``make signoff`` now runs to its end in one session (3 h 46 min). In order of what it showed:

- the four shorts and one spacing marker that the detailed router leaves in the west middle
  channel's pin field: the route ECO clears four; the one left is a cell pin on the grid's via
  stack, so keep cells off the stacks' columns in the channels (placement blockages or padding);
- the pipe 2 and 3 key stations: hold them beside their key ports (timing-driven global placement
  put pipe 2's station beside its port but left one port net unbuffered, -700 ps at global route,
  fdb_top_grt4_gpl_timing_driven in runs/runs.csv);
- the learn links and the update bus between the partitions, which have no top station and miss
  in flat timing by up to 389 ps;
- the stations' clocks: up to 55 ps from their partition's mean against 20, and the pipe 3 east
  result station's hold and port skew;
- rebuild with ``core_rst_n`` kept apart, and run the crossings check on it.
