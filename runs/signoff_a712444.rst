make signoff at a712444
=======================

``make signoff NUM_CORES=14`` ran in a clean clone of a712444 with an empty build folder. Against
release 1.0 (00a18e2) the build changes these inputs:

- the replica's learn outputs get 235 ps (215 before) and the engine's update outputs to the east
  stations 330 ps (300 before), from the top's part of those links (c5795a5);
- the replica's clock pin is fixed at the middle of its south edge, so that the top's H-tree arms to
  the west and east replicas are mirror images (faa2aaf);
- the top's repair aims at 25 ps of hold margin (15 before), 30% under the slew limit and 20% under
  the capacitance limit (0560a62);
- the top's scan_out ports keep 100 ps outside in functional mode (a712444), in the SDC and
  sign-off's port entry alike;
- the top's clock slew nets carry a ``clk_`` prefix (75c6ece), which release 1.0 lacked.

The commits after a712444 that the clone took in during the run change only signoff/pending and
run records. Each sign-off run read the pending rows of the clone as they stood when it started.

The engine's first detailed route was killed 25 minutes in by the kernel's out-of-memory killer
(15 GB resident) while CI ran beside both partitions' routes; make signoff was started again in the
same clone and went on from the engine's global route and the replica's final report.

Partitions
----------

Both partitions built side by side on seven threads each, and both detailed routes ended with no
marker. The routed layouts are in runs/fdb_replica_routed_a712444.png and
runs/fdb_central_routed_a712444.png (flow/gds_picture.py, M4 to M6 and the pins, other layers
hidden). The pending rows of both partitions were written from a reading of the routed layouts in
OpenSTA with the flow's own SDC, before the sign-off runs began; sign-off found exactly those items:

::

  fail setup/func/SS: -0.006123 ns (at least 0), upd_i[119] to upd_q[119]$_DFF_P_/D; 2 of 8548 endpoints miss
  fail output_setup/func/SS: -0.001174 ns (at least 0), lrn_o[55]$_SDFF_PN0_/QN to lrn_o[55]; 1 of 128 endpoints miss
  SIGNOFF OPEN fdb_replica (not signed off): 26 passed; open: slack
  fail output_setup/func/SS: -0.016344 ns (at least 0), upd_east_o[98]$_DFF_P_/QN to upd_east_o[98]; 25 of 291 endpoints miss
  SIGNOFF OPEN fdb_central (not signed off): 26 passed; open: slack

======================= ====================== ========================
Figure (sign-off)       fdb_replica            fdb_central
======================= ====================== ========================
setup, func SS          -6.1 ps (update input) -16.3 ps (update output)
hold                    +4.0 ps                +6.9 ps
cell area               3,195.2 um2            4,441.6 um2
placed cells            18,419                 31,457
IR drop (1%)            0.961%                 0.432%
clock slew, port skew   48.6 ps, 31.4 ps       38.4 ps, 29.0 ps
insertion at SS (views) 216.8 ps               232.2 ps
mutants                 93.3%                  96.7%
======================= ====================== ========================

The extra 20 ps for the learn outputs did not close them. With the clock pin at the middle of its
edge the replica's tree is shorter, the mean arrival that the budget counts from moved 12 ps earlier,
and lrn_o[55]'s port register is clocked 11.8 ps after that mean. Its path from the clock pin takes
224 ps against 223 left. The update input upd_i[119] passes three HB4xp67 hold cells, 113 ps each at
SS, where its -35 ps earliest time needs about 45 ps at FF. The update inputs met with 14.5 ps at
00a18e2.

The engine's update outputs miss by more than before, -16.3 ps east and -9.1 ps west, although the
east share grew by 30 ps. The cause is the scan chain. The chains are stitched by location before
the port registers go to their pins, so each east update port register was chained into the SI pin
of its west twin, which global placement had put beside it. Once the port registers stood at their
pins that net ran 60 um across the engine, and repair buffered it at the west end (place5535 at
x = 12.8 um). The east port's functional path now runs to the west side and back before its inverter
and port buffer (place5535: 71.8 ps into 19.9 fF with a 132 ps slew). The flow now places the port
registers before stitching (5242db1, not yet built).

Top clock
---------

With the replica clock pins at the middle of their edges the H-tree's arms are mirror images. The
tree step's log::

  H-tree tap u_rep0    at (87.4, 151.1), pin at (87.4, 154.6)
  H-tree tap u_rep2    at (345.2, 151.1), pin at (345.2, 154.6)
  H-tree branch to u_rep0    277.0 um
  H-tree branch to u_rep2    278.0 um
  H-tree balance east    step 2: x = 349.0 um, +0.2 ps against the west pins

The picture runs/fdb_top_a712444_cts.png (flow/picture.tcl on the tree's database: H-tree green, stations orange) shows the two arms alike. At 00a18e2 the branches were 327.8 um long, and the east taps stood 54.6 um east of their pins to
match the west arm's length. Each replica now takes one delay buffer at its tap, since its own tree
is 15.4 ps shorter than the engine's.

Global routing then put the east riser (clk_htree_mouth_east, 141 um) on M3 and the west one on M5.
Read with global routing parasitics at SS, the east replicas' pins came 33 ps after the west ones
(rep0 237.3 ps, rep2 269.7 ps). The top's config sets MIN_CLK_ROUTING_LAYER = M4, but no script of
the flow reads it, so clock nets could take M2 to M7. At 00a18e2 the risers had landed on M5 and M7,
which is half of why the west taps were late there. A global route of this build's clock tree
database with ``set_routing_layers -clock M4-M7`` in the global route hook had no overflow and put
the replica pins within 12 ps (rep0 239.8 ps, rep2 227.8 ps); worst setup went from -45.2 to
-37.0 ps and hold from -34.3 to -23.6 ps at global route. That setting is in the flow since
(c92b01d), not built here: the top's detailed route had already started.

Top
---

The tree step split 36 clock nets with 32 repeaters, and the clock slew step's nets now carry the
``clk_`` prefix: the global-routed database has no net named as an instance (68 ``clk_`` slew nets),
the fault that stopped seven of release 1.0's checks. After the tree the flow's own reading was
+3.1 ps of setup and -21.4 ps of hold (placement parasitics, both corners in one session), with the
hold margin at 25 ps. A reading of the global route with its parasitics at SS and FF (OpenSTA, the
flow's SDC, both corners in one session) gave:

::

  worst slack max -45.23      g_pipe[2].u_key_west.reset_n_q, then the register bus response
  worst slack min -34.32      g_bus[0].u_response scan links
  max slew: 3 pins over 320 ps at SS (wire1204/A 424 ps); 76 in release 1.0's sign-off

The top's detailed route started at 01:04 and ran slower than at 00a18e2, with the partitions'
sign-off runs beside it for its first 20 minutes. Its markers after each iteration, against
00a18e2's:

========== ====== ===== ===== ==== ==== ==== === ===
Iteration  0      1     2     3    4    5    6   7
========== ====== ===== ===== ==== ==== ==== === ===
a712444    6,582  1,194 893   88   72   72
00a18e2    6,040  915   569   34   27   27   1   0
========== ====== ===== ===== ==== ==== ==== === ===

At 02:47, 1 h 43 min in, it was in its seventh iteration with 72 markers, when the run was
stopped.

What was not run
----------------

The run was stopped before the top's detailed route ended (see above), so the top's
views, its sign-off run, flat timing, the clock report, the target scripts, the top's IR stand-in
and sink evidence, the scan-link proof and the scan shift simulation did not run on this build. The
build folder was kept. Release 1.0's figures stay the latest for the top.

Fixes made during the run, not in this build: port registers before scan stitching in the
partitions (5242db1) and the clock layer range at the top's global route (c92b01d). Both need a
new make signoff.
