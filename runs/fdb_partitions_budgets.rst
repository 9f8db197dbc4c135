Partition budgets per link, port registers at their pins, lockup latches
========================================================================

Both partitions were rebuilt from synthesis to GDS with the flow of this change (``make -C flow
replica-final central-final``, NUM_CORES=3 each, side by side), judged at the clock tree and at
global route, and signed off with ``signoff run signoff/fdb_replica.toml -j 3`` and the same for
the engine. The figures before are make signoff at bcf1c36 (runs/fdb_partitions_routed.rst,
runs/fdb_top_routed.rst).

Cause
-----

Flat timing missed setup by 389 ps on the learn links and by 289 ps on the update bus. The worst
path, rep1's ``lrn_o[31]`` into the engine, spent 77 ps in the port register, 135 ps in a hold cell
on the replica's output, 293 ps in the output port buffer, which was an HB3xp67 delay cell driving
the top's wire, and 406 ps in the engine's input hold cell behind that slow edge. The top's wire on
that link is 90 ps (``flow/common/link_delays.tcl`` on the same layout), and the learn wires are 42
to 159 ps in all. Three things made the partitions' shares that large:

- every port had 400 ps outside and -60 ps for hold at both ends, so each end of a link padded hold
  for the whole clock allowance, and a delay cell that adds 20 ps at FF adds 100 to 135 ps at SS;
- ``buffer_ports``, as the flow calls it without a cell, put HB3xp67_ASAP7_75t_L on all 355 replica
  and 611 engine ports (3_3_place_gp.log, RSZ-0027 and RSZ-0028), although the platform's ``*xp*``
  pattern bars that cell at placement. In a plain openroad session on the same database it picks
  BUFx2. The HB3xp67 cells also counted as hold buffers in scripts/check_targets.tcl;
- the port registers were placed wherever global placement left them, a median of 21 um from their
  pins in the engine.

Fix
---

- Budgets per link from the routed top's wires, with the hold margin counted once
  (doc/spec.rst, Budgets and margins, and doc/integration.rst, Port budgets). An output into
  another partition keeps -60 ps, which its own path gives without a hold cell, and the input takes
  +15 ps. Inputs from the top's stations take -35 ps, outputs into them -45 ps.
- ``flow/common/port_registers.tcl`` finds each port's register from the port (through at most the
  input buffer or the synchronous reset's AND, or the inverter after QN), places it beside its pin
  or beside the macro in the way, and fixes it for global placement. ``port_buffers.tcl`` buffers
  the ports with BUFx2 in and BUFx4 out and places the buffers at the pins; from detailed placement
  on, ``port_cells.tcl`` keeps registers and buffers fixed through every repair and frees them only
  for the legalization after it. A first run kept them fixed throughout, and global route stopped on
  37 overlaps (DPL-0033): repair still resizes fixed cells.
- A DLLx1 lockup latch before each ``scan_out`` buffer (``flow/common/cts_pre.tcl``), listed under
  [[allow]], and scan budgets of +300 ps on ``scan_in`` and -340 ps on ``scan_out``. The latches go in
  before the tree rather than at stitching, because the chain record (flow/scan_chains.tcl) is taken
  from 3_place.odb and passes buffers and inverters only.

Reports
-------

At global route (the flow's own figure, global-route parasitics, both corners loaded) the replica
closes at -3.1 ps and the engine at -3.5 ps, against +0.5 and +2.2 ps at bcf1c36. The misses are
single ports: in the replica the update port's registers with their two hold cells
(``upd_i[129]`` to ``slot``: 135 ps and 106 ps of HB4xp67 at SS for -35 ps at FF), in the engine
``upd_west_o[41]``. Synthesis merged each pair of update port registers (``upd_west_o[k]`` and
``upd_east_o[k]`` carry the same bit) into one flop, so one of the two pins of every bit is served
from the far side of the strip, 80 um away::

  upd_west_o*    setup     -3.5  upd_east_o[79]$_SDFF_PN0_/QN -> upd_west_o[79]      (engine, clock tree, SS)
  lrn0_i*        setup    111.6  lrn0_i[39] -> learn_port_q[39]$_SDFF_PN0_/D       (engine, clock tree, SS)
  upd_i*         setup    -32.3  upd_i[129] -> slot$_SDFF_PN0_/D                  (replica, clock tree, SS)
  lrn_o*         hold      56.2  lrn_o[1]$_SDFF_PN0_/QN -> lrn_o[1]                (replica, clock tree, FF)

The learn inputs carry no hold cell now and keep 91 to 112 ps of setup slack in the engine at the
clock tree, where the same inputs had -55 to -58 ps with two hold cells each on a first run at
-25 ps. The replica's learn outputs hold 56 ps beyond their -20 ps at FF on their own path, which is
what let the output keep -60 ps and the input +15 ps.

Port registers stand a median of 18 um (replica) and 15 um (engine) from their pins, against 22 and
48 um at bcf1c36 (5_1_grt.odb). What is left is the macro columns between pins and logic (the
replica's key pins sit behind two columns, 45 um) and the engine's merged update registers.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - fdb_replica, bcf1c36
     - fdb_replica, now
     - fdb_central, bcf1c36
     - fdb_central, now
   * - setup at global route (flow)
     - +0.5 ps
     - -3.1 ps
     - +2.2 ps
     - -3.5 ps
   * - hold buffers at global route (scripts/check_targets.tcl)
     - 10.93%
     - 9.56%
     - 5.15%
     - 3.33%
   * - SLVT at global route
     - 8.31%
     - 8.70%
     - 11.03%
     - 11.73%
   * - port buffers
     - 351 HB3xp67
     - BUFx2 in, BUFx4 to BUFx10 out
     - 611 HB3xp67
     - BUFx2 in, BUFx4 to BUFx12f out
   * - port registers from their pins, median
     - 22 um
     - 18 um
     - 48 um
     - 15 um

Not checked
-----------

Neither partition reached sign-off in this run. The engine's detailed route was stopped twice by the
machine's out-of-memory killer (13.3 and 12.1 GB on three threads, beside other jobs), and the
replica's first detailed route ran into the flow's three-hour limit in its sixth iteration with 5
markers left, after the first iteration alone had taken 55 minutes on three shared threads. A second
replica route on six threads was still running when this record was written. So there are no
extracted figures yet: setup and hold at SS and FF, port skew, the hold-buffer share on the final
layout (it rose 0.3 points from the clock tree to the final layout at bcf1c36), tests/scan_shift
and tests/scan_links on the new netlists, the lockup latches in gate-level simulation and
equivalence, and flat timing with a rebuilt top. The engine's early sign-off (``--early``) was not
run on the new constraints either, only the replica's, which passed its 20 SDC items.

The figures at the clock tree come from our own openroad session with placement parasitics at
each corner alone, so they differ from the flow's, which loads both corners.
