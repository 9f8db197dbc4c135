Partition budgets per link, port registers at their pins, lockup latches
========================================================================

Both partitions were rebuilt with the flow of this change (``make -C flow replica-grt
central-grt``, NUM_CORES=3 each, side by side) and judged at the clock tree and at global route.
The replica was then routed (``make -C flow replica-final NUM_CORES=6``) and signed off with
``signoff run signoff/fdb_replica.toml -j 3``. The engine did not get through detailed routing (see
Not checked). The figures before are make signoff at bcf1c36 (runs/fdb_partitions_routed.rst,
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
closed at -3.1 ps and the engine at -3.5 ps, against +0.5 and +2.2 ps at bcf1c36. The misses were
single ports: in the replica the update port's registers with their two hold cells
(``upd_i[129]`` to ``slot``: 135 ps and 106 ps of HB4xp67 at SS for -35 ps at FF), in the engine
``upd_west_o[41]``. Synthesis merged each pair of update port registers (``upd_west_o[k]`` and
``upd_east_o[k]`` carry the same bit) into one flop, so one of the two pins of every bit is served
from the far side of the strip, 80 um away::

  upd_west_o*    setup     -3.5  upd_east_o[79]$_SDFF_PN0_/QN -> upd_west_o[79]      (engine, clock tree, SS)
  lrn0_i*        setup    111.6  lrn0_i[39] -> learn_port_q[39]$_SDFF_PN0_/D       (engine, clock tree, SS)
  upd_i*         setup    -32.3  upd_i[129] -> slot$_SDFF_PN0_/D                  (replica, clock tree, SS)
  lrn_o*         hold      56.2  lrn_o[1]$_SDFF_PN0_/QN -> lrn_o[1]                (replica, clock tree, FF)

The engine's learn inputs carry no hold cell now and kept 91 to 112 ps of setup slack at the clock
tree, where a first run at -25 ps had two hold cells each and -55 to -58 ps. The replica's learn
outputs held 56 ps beyond -20 ps at FF on their own path, which is what let the output keep -60 ps
and the input +15 ps.

The replica's detailed route ended with 0 violations (20 iterations at most; 8 markers from the
fifth to the sixth). Its first sign-off run read::

  FAIL  slack        35 of 39 items passed
        fail output_setup/func/SS: -0.003103 ns (at least 0), lrn_o[34]$_SDFF_PN0_/QN to lrn_o[34]
        fail pending/hold/func/FF: nothing fails under the pending row fdb_replica:slack:hold/func/FF: remove the row
  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 1.031 % (at most 1), 7.22 mV at fdb_sram_clkbuf_9 (130.572, 40.77)
  PASS  drc, lvs, equiv, gatesim, structure, crossings, clocks, electrical, sdc, mutants, coverage

The learn output needed 213.1 ps against its 210 ps share, so the learn link was split 215 ps for
the replica and 348 ps for the engine, whose learn inputs had over 90 ps to spare. The second run,
on the same layout, reads:

::

  PASS  slack        36 of 36 items passed
  OPEN  ir           1 of 2 items passed
  OPEN  record       17 of 19 items passed   (hold_slack_ns and wire_length_um moved)
  SIGNOFF OPEN fdb_replica (not signed off): 26 passed; open: ir, record

The worst setup is now +4.5 ps inside the learn filter, and the tightest port path +0.07 ps, the
lockup latch into ``scan_out[2]`` in functional mode, which the top does not time (its 200 ps
budget only keeps the path timed). The worst hold at FF is +12.3 ps, an SRAM write-data pin; the
learn outputs hold their -60 ps with 16.1 ps to spare and no hold cell. Port skew is 23.0 ps
(limit 40).

The VDD drop is local. The worst instances sit on one short row at y = 40.77 um, x = 129 to 131 um,
in the gap between two macros of the east column, where the rails are fed from one side. Two
``res_o`` port buffers (``output5393``, ``output5397``) landed there from their east-edge pins and
now drive the 40 fF of the top's wire. At bcf1c36 the same spot held an HB3xp67 into 2 fF and read
0.622%, with the same total power (81.8 mW) and the same average drop (0.29 mV). Placing port
buffers past the macro, as the registers are, should cure it; it is pending.

No delay cell stands at a scan port now: each ``scan_in`` reaches its first SI through its BUFx2
alone, and each ``scan_out`` buffer is fed straight from its latch. scan_links passes on the new
final netlist. The scan shift simulation fails on the stream at the
end of every chain::

  MISMATCH stream chain 0 shift 969 scan_out 1 expected 0
  SCAN_SHIFT FAIL shifts 1002 checks 128076 mismatches 70

Every flop state matches. The bench samples ``scan_out`` in the same time step as the falling
clock edge, before the lockup latch that opens on that edge has passed the bit on. A copy of
scripts/scan_shift.py that samples one time unit later (not committed) passes the same netlist
(``SCAN_SHIFT PASS shifts 1002 checks 128076 mismatches 0``). The bench is not ours to change
here; it must sample after the latch (or before the next rising edge) before the latches can stay.

Flat timing with the routed top of bcf1c36, the old engine and the new replica (scripts/flat_timing.tcl
with the netlists overridden, func mode) gives a first look across the boundary:

.. list-table::
   :header-rows: 1

   * - Crossing, worst slack
     - bcf1c36
     - new replica, old engine and top
   * - learn links, replicas to engine, SS
     - -389.1 ps
     - +65.8 ps
   * - update bus, engine to rep0 and rep1, SS
     - -288.8 ps
     - -443.8 ps
   * - replicas to the top's result stations, hold, SS
     - met
     - -34.4 ps (rep3, 12 endpoints)
   * - replicas to the top's result stations, hold, FF
     - -29.5 ps
     - -64.2 ps (rep3, 20), -13.1 ps (rep2, 8)

The update bus is worse only because the old engine still drives it with HB3xp67 (395 ps into the
top's wire), and the replica's new input hold cell takes 469 ps behind that edge; it needs the new
engine. The result stations' misses are the top's clock: the pipe 3 east result station is clocked
190 ps after rep3's port registers at SS (``max_length1179`` and a 141 ps leaf buffer), far outside
the 53 ps allowance, and the replica's faster outputs no longer hide it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (fdb_replica, sign-off)
     - bcf1c36
     - now
   * - verdict
     - OPEN
     - OPEN (IR drop, record figures)
   * - setup, SS (worst of all checks)
     - -3.1 ps, upd_i[20]
     - +0.07 ps, scan_out[2] (output); +4.5 ps inside
   * - hold, FF
     - -17.7 ps, 56 input ports
     - +12.3 ps (entry_word[25] to an SRAM pin; no port among the worst)
   * - learn output to the pin, SS
     - 532 ps (hold cell 135, HB3xp67 293)
     - 213 ps
   * - hold buffers (scripts/check_targets.tcl)
     - 10.93%, 3,480 cells
     - 9.56%, 3,024 cells
   * - SLVT share
     - 8.31%
     - 8.70%
   * - placed cells, cell area
     - 18,288, 3,159 um2
     - 18,376, 3,185 um2
   * - wire length
     - 185,580 um
     - 194,780 um
   * - port registers from their pins, median
     - 22 um
     - 18 um (the west key pins sit behind two macro columns)
   * - IR drop, VDD
     - 0.622%
     - 1.031% (one row, see above)

.. list-table::
   :header-rows: 1

   * - Figure (fdb_central, global route)
     - bcf1c36
     - now
   * - setup at global route (flow)
     - +2.2 ps
     - -3.5 ps (upd_west_o[41], merged register)
   * - hold buffers
     - 5.15%
     - 3.33%
   * - SLVT share
     - 11.03%
     - 11.73%
   * - port registers from their pins, median
     - 48 um
     - 15 um

Not checked
-----------

The engine has no routed layout with this flow. Its detailed route was stopped twice by the
machine's out-of-memory killer (13.3 and 12.1 GB on three threads, beside other jobs), and a first
replica route ran into the flow's three-hour limit in its sixth iteration on three shared threads;
the second replica route, on six threads, took 1 h 33 min. So the engine's sign-off, its hold-buffer
share and port skew on a final layout, and its pending rows (still those of bcf1c36) are unchecked;
only its early sign-off on the global-routed database ran, and its 20 SDC items pass. Flat timing
with a rebuilt top and both new partitions was not run, and the top's scan shift with the latches
was not run. The figures at the clock tree come from our own openroad session with placement
parasitics at each corner alone, so they differ from the flow's, which loads both corners.
