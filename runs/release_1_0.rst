Release 1.0 run: make signoff at 00a18e2
========================================

``make signoff NUM_CORES=14`` ran in a clean clone of 00a18e2 with an empty build folder. It took
4 h 3 min (242 min 50 s), and its summary reads 5 passed, 9 failed. A first start of the same
run, on c50f0d6, was stopped after 9 minutes in global placement of both partitions, where the new
port-buffer step called a method that odb does not have; the fix (fe58895) changed only that hook,
and the restarted run used synthesis and floorplan results of the first start, whose inputs are
the same at 00a18e2. The commits between c50f0d6 and 00a18e2 change only flow hooks of the
partitions' global placement and of the top, and run records.

Afterwards ``signoff run --release`` ran at each level on the same build, each in its own output
folder.

.. list-table::
   :header-rows: 1

   * - Level
     - make signoff (first run)
     - second run, pending rows brought up to date
     - ``--release``
   * - fdb_replica
     - FAIL: slack, and pending rows with nothing left under them (IR, record)
     - OPEN: 26 passed; open: slack
     - FAIL: 27 passed; failed: slack
   * - fdb_central
     - FAIL: slack, and pending rows with nothing left under them
     - OPEN: 26 passed; open: slack
     - FAIL: 27 passed; failed: slack
   * - fdb_top
     - FAIL: 16 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics,
       slack, clocks; open: electrical, levels
     - not run again
     - not run to its end; FAIL on every check it judged (see below)

Partitions
----------

The two partitions built side by side, seven threads each. Both detailed routes ended with no
marker (engine 41 min, replica about an hour), and both views passed their checks
(``fdb_replica: PASS (0 faults)``, ``fdb_central: PASS (0 faults)``, and each netlist read in with
its LEF and Liberty alone).

The first sign-off runs failed only on one slack item each and on pending rows of bcf1c36 that had
nothing left under them: the replica's IR spot (now 0.996%, the port buffers no longer stand in the
short rows between the macro columns), its two record figures, and the engine's setup and
input-port hold rows (the per-link budgets took those misses away). The rows went, the two misses
were listed, and the second runs on the same layouts (``--record``) read::

  fail output_setup/func/SS: -0.003041 ns (at least 0), lrn_o[52]$_SDFF_PN0_/QN to lrn_o[52]; 4 of 128 endpoints miss
  SIGNOFF OPEN fdb_replica (not signed off): 26 passed; open: slack
  fail output_setup/func/SS: -0.018178 ns (at least 0), upd_east_o[42]$_DFF_P_/QN to upd_east_o[42]; 37 of 291 endpoints miss
  SIGNOFF OPEN fdb_central (not signed off): 26 passed; open: slack

The ``--release`` runs read the same items and fail on them, since nothing may be open there.

============================ ===================== =====================
Figure (sign-off)            fdb_replica           fdb_central
============================ ===================== =====================
setup, func SS               -3.0 ps (learn output)  -18.2 ps (update output)
hold, FF                     +13.9 ps              +7.5 ps
cell area                    3,185.0 um2           4,444.8 um2
die area                     19,675 um2            22,433 um2
IR drop (1%)                 0.996%                0.439%
clock slew, port skew        38.2 ps, 21.1 ps      31.1 ps, 20.0 ps
insertion at SS (views)      218.7 ps              219.1 ps
mutants                      93.3%                 96.7%
============================ ===================== =====================

The learn output needs 218 ps against its 215 ps share. The engine's update outputs miss by up to
18.2 ps: its own tree is now as long as a replica's (219.1 ps at SS, 199.3 ps at bcf1c36), and the
update bus's share inside the engine was derived with the shorter tree. The engine's two update
port register sets are now apart (runs/fdb_rtl_central_batch.rst), and its insertion now matches
the replicas', so the top needed no delay buffer in front of any partition.

Top
---

The top built on fourteen threads. Its tree step split 22 clock nets and added 34 repeaters, and
no partition needed a delay buffer. The detailed route ended with no marker after 8 iterations
(6,040 after the first), and the route ECO found nothing to do. The views passed their checks.

Its sign-off run (``signoff run signoff/fdb_top.toml -j 14``, 45 min) reads, for what it could
judge:

- routing, DRC (3 of 3), LVS (7 of 7), placement, grid, macros, SDC, exceptions and bench pass;
- clock slew passes (46.6 ps at TT, 195.5 ps on the third routed top), and the two pending clock
  slew rows had nothing left under them;
- setup at TT passes, and at SS the functional paths miss by 103.2 ps on 40 endpoints, the
  register bus response station of rep0 into the register bus master across the central strip;
- scan_out misses its functional output budget by 207.5 ps at SS: chains 0 to 3 now end on the
  engine's lockup latches, half a period late against the 400 ps that the top's func SDC gave
  scan_out. These four ports were the only setup misses at the top's tree (placement parasitics).
  A budget of 0 was tried in the SDC after this run, and CI's early top run refused it, because
  sign-off's port entry for scan_out holds the functional output delay to at least 0.4 ns. The
  chain ends and that budget must be made to agree, by a retimed chain end or a revised budget;
- hold misses by 21.6 ps at FF on one scan link into a register bus station;
- port skew is 41.8 ps against 40 ps.

Seven checks could not run (``error``) and parasitics failed on 35 nets, all for one fault of the
flow: the tree step named each new net as its new buffer (``clock_split_1``), and the netlist then
declares a wire and an instance of one name::

  error final/build | yosys exited with 1: .../layout/final.v:20750: ERROR: Cannot add cell
  `\clock_split_1' because a signal with the same name was already created

So gate-level simulation, equivalence, the RTL and structure checks, crossings, power and IR were
not judged on this top, and sign-off's parasitics miss those 35 nets. The project's own scripts
stopped on the same fault: flat timing and the clock report found 35 drivers without parasitics
(``verdict = ERROR``), the scan shift simulation could not build (Verilator: "Instance has the same
name as variable"), and the IR scripts had no power figure and no current files to read. The
partitions' scan shift runs pass (1,002 and 1,173 shifts, no mismatch), the scan-link proof
passes, and the three targets scripts pass (hold buffers and SLVT share).

The step's nets now take a ``clk_`` prefix (flow/fdb_top/clock_slew.tcl, 75c6ece), which the next build
carries. The top's ``--release`` run (``-j 4``, beside the top's own run and later work) had not ended
when this record was written, 1 h 25 min in, with DRC still running. The checks it had judged
read as in the top's own run: rtl, structure, crossings, equiv, power, ir and gatesim ``ERROR``
(the name clash); parasitics, electrical, slack and clocks ``FAIL``; lock, rebuilt, frozen and
antenna N/A; size, design, grid, placement, corners, macros, constrained, bench, exceptions, sdc,
coverage, routing, LVS and mutants ``PASS``. Its verdict can only be FAIL, and it was not run to
its end.

The routed layouts are in runs/fdb_top_routed4.png, runs/fdb_replica_routed.png and
runs/fdb_central_routed.png (flow/gds_picture.py, M4 to M7 only).

Flat timing and the clock report on renamed copies
--------------------------------------------------

To read the release layouts across the levels all the same, a scratch copy of the top's netlist
and SPEF gave the 69 nets of the clock slew step names of their own (``clk_clock_split_1`` and so
on; the instances keep theirs), and scripts/flat_timing.tcl and scripts/clock_report.tcl ran on
that copy with the partitions' own files (``FDB_TOP_NETLIST`` and ``FDB_TOP_SPEF``). Nothing
else differs from the release build, and every driver then has parasitics
(``unannotated_drivers = 0``). These figures stand in until the next build; sign-off did not see
them.

=============================== =================== ===================
Flat timing                     func SS             func FF
=============================== =================== ===================
setup, worst                    -179.1 ps (42)      -126.7 ps (4)
  scan_out from the engine      -179.1 ps (4)       -126.7 ps (4)
  register bus response         -127.8 ps           met
  learn links into the engine   +172.9 ps           met
  update bus into rep0, rep1    +63.7 ps            met
hold, worst                     +28.2 ps            -7.6 ps (21, scan links between the top's
                                                    register bus stations)
=============================== =================== ===================

The learn links and the update bus, which missed by 389 ps in make signoff at bcf1c36, now meet
with 172.9 ps and 63.7 ps to spare, so the per-link budgets hold in flat timing. Shift mode passes
setup at SS; at FF it has the same 21 hold misses.

The clock report fails on four limits. The taps spread over 57.2 ps at SS (49.5 at FF): rep0 and
rep1 at 294.5 and 293.0 ps, rep2 and rep3 at 248.8 and 237.3 ps, the engine at 268.1 ps, where the
tree step's estimate had every partition pin within 4 ps. The partitions' means are 48.9 ps apart
and the skew 121.0 ps for that reason, and the stations are up to 30.2 ps off. Insertion is
542.8 ps (met). The third routed top had a spread of 11.4 ps with the same H-tree script, so the
west branch's routed delay is what changed. The release top after its tree
(runs/fdb_top_release_cts.png, flow/picture.tcl: H-tree green, stations orange) shows where to
look: the west branch runs along the west middle channel to a tap near x = 39 um, while the east
branch ends near x = 348 um, about 45 um further from the centre line on the west. Whether the
tap placement or the estimate that balanced it is wrong is not yet known.

Not run
-------

Flat timing and the clock report have no figures on the release build itself, only on the renamed
copies above. The IR sum and the top's scan shift have none.
The top has no equivalence, gate-level simulation, crossing, power or IR result from it.
