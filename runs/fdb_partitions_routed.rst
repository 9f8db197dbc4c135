Partitions: clock tree, routing and the first sign-off run
==========================================================

Both partitions were taken from their placed databases (``fdb_partitions_place_abstract.rst``,
``fdb_central_place_keep.rst``) through the clock tree, global and detailed routing, fill and GDS
with the flow of 357a0fc (``make -C flow replica-final central-final``, replica on 6 threads,
engine on 7). The detailed router's cap of 20 iterations was added after these runs had started,
so both ran to the router's own limit. Sign-off ran on the results with ``--record``
(runs/signoff.csv) after the bench fix of 5ef53a9.

Clock tree
----------

The first clock tree run of the replica stopped in hold repair::

  [INFO RSZ-0046] Found 4406 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3306 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Nearly every scan link (QN straight to the next SI) and every input port short of its -60 ps hold
budget needs delay, and with the platform's ``*xp*`` pattern the only delay cell was BUFx2. From the
tree on, the flow now frees the HB delay cells (``DONT_USE_LATE`` in flow/Makefile), and the hold
margin went from 20 to 15 ps. The replica then needed one HB4 or BUFx2 per link in most cases.

The tree builder's estimates with M5 wires gave a mean insertion at SS of 271.8 ps in the replica
and 294.9 ps in the engine. One BUFx4 at the replica's root took it to 289.0 ps; a second would
have overshot to 314.6 ps and was taken out again (``flow/common/cts_post.tcl``). After routing and
extraction the figures turned round:

.. list-table::
   :header-rows: 1

   * - Mean insertion (register and SRAM clock pins), extracted
     - SS
     - TT
     - FF
   * - fdb_replica
     - 264.7 ps
     - 194.6 ps
     - 155.0 ps
   * - fdb_central
     - 216.7 ps
     - 167.6 ps
     - 139.0 ps

So the partitions differ by 48 ps at SS and 16 ps at FF, against the 15 ps of the plan. The
placement estimate overstates the engine's tree by 78 ps and the replica's by 24 ps, and padding
the replica to the estimate made it worse. The next pass pads against extracted figures, or trims
the engine's tree, and then removes the replica's root buffer.

The SRAM clock pins join the nearest leaf of the register tree, up to 64 um away in the replica.
Those leaves are the 21 and 25 clock pins over the 60 ps clock slew limit at TT (82.3 and 87.9 ps),
and they are also the latest sinks in the clock report (about 100 ps after most registers in
``u_rep0``). A dedicated leaf buffer per SRAM column would fix both.

Routing
-------

Neither partition overflowed in global routing (usage 18.3% and 22.2%). Detailed routing:

.. list-table::
   :header-rows: 1

   * - Iteration
     - fdb_replica
     - fdb_central
   * - 0
     - 6,520
     - 10,377
   * - 1
     - 881
     - 1,673
   * - 3
     - 18
     - 57
   * - last
     - 0 (iteration 6)
     - 7 (iteration 64)

The replica's iterations took 20 to 30 minutes each on a loaded machine. The engine's last seven
violations stayed from the 5th iteration to the 64th: each is the lowest ``rdata`` pin of a stacked
SRAM against the macro below it, so the spine needs a gap between its macros::

  violation type: Metal Spacing
    srcs: inst:u_ovf1.u_mem net:u_way5.rdata\[0\]
    bbox = (65.5220, 184.8960) - (65.5460, 184.9440) on Layer M4

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - fdb_replica
     - fdb_central
   * - setup, SS (func)
     - -0.8 ps, 1 endpoint (upd_i[15])
     - -13.9 ps, 1 endpoint (rb_req_i[4])
   * - hold, FF (func and shift)
     - -17.6 ps, 77 input-port endpoints
     - -14.7 ps, 83 input-port endpoints
   * - clock slew, TT
     - 82.3 ps at 25 pins
     - 87.9 ps at 21 pins
   * - data slew, FF
     - met
     - 0.3226 ns against 0.32 ns at 11 pins
   * - DRC, LVS, routing rules
     - pass
     - DRC and LVS pass; 7 M4 spacing violations in the router's report
   * - IR drop, power grid, macros, placement
     - pass
     - pass
   * - bench, gate-level sim, equivalence, crossings, coverage, mutants
     - pass
     - pass
   * - hold buffers (scripts/check_targets.tcl)
     - 10.62% of cell area, over 10%
     - 4.60%
   * - SLVT (scripts/check_targets.tcl)
     - 8.08% of cells
     - 5.82%
   * - scan shift (tests/scan_shift)
     - 4 chains of 969 to 970, pass
     - 4 chains of 1,140, pass
   * - cells after routing (taps, fill and decap not counted)
     - 18,356
     - 30,857

The first sign-off runs also failed gate-level simulation from random and all-ones start states.
The bench judged the top's result stations in the first three edges of a core reset, before the
reset reaches them, and now waits for it (5ef53a9). The structure check listed the engine's
constant reserved record bits, its unread ``test_mode`` and the replica's unread write data, which
now have reasons under ``[[allow]]``. Every remaining miss stands in signoff/pending.

The hold misses are all input ports: the -60 ps budget needs about 75 ps of delay at FF on each
port bit, and repair stopped a little short (RSZ-0064). The replica's hold buffers are 10.6% of its
cell area, mostly one delay cell on each scan link. For the next pass: hold repair with a larger
margin at the input ports, and the scan links' hold delay in fewer, slower cells.

Both sign-off runs end in SIGNOFF OPEN: every failed item is listed in signoff/pending. The
partitions' static IR drop is 0.47% (VDD) and 0.44% (VSS) in the replica and 0.39% and 0.44% in the
engine, inside the partition's 1% share. Sign-off's power estimate is 81.7 mW a replica and
84.5 mW for the engine.

Second pass (flow of 12827e8, clean clone)
------------------------------------------

Both partitions were rebuilt from an empty build folder in a fresh clone by ``make signoff`` at
12827e8 (4 threads a partition; the partitions' files did not change up to d359d30), with the
changes that the first pass asked for:

- each SRAM clock pin on a leaf buffer of its own, fed from the net above the nearest register
  leaf, instead of on the leaf net itself;
- no root padding in the replica (the top now matches the partitions by their extracted insertion);
- the engine's stacked SRAMs two rows apart (the rows between them are cut);
- repair with a 10% slew margin.

Two further changes were tried on the placed engine and dropped before this run: a flow-only hold
margin of 20 to 30 ps on the input ports, and a script that puts one delay cell a round before
each input-port endpoint. Both showed that the port hold misses are not repair falling short: the
worst port register, ``learn_port_q[74]``, is clocked 26 ps after the budget's reference register
at FF and 30 ps before it at SS, so its 123 ps of setup slack at SS cannot pay the 117 ps that
one HB4 cell costs there, and no delay cell fits the window.

Detailed routing took 2 h 14 min (replica, 0 violations) and 1 h 7 min (engine, 0 violations).
Sign-off ran in the clean clone (``signoff run``, no record, -j 4):

.. list-table::
   :header-rows: 1

   * - Figure
     - fdb_replica
     - fdb_central
   * - verdict
     - SIGNOFF FAIL: gatesim, equiv, rtl (see below), clocks (stale pending rows); open: slack
     - SIGNOFF FAIL: slack, electrical, clocks and routing (stale pending rows), record
   * - setup, SS
     - -1.5 ps, upd_i[11] to entry_word[11], 2 of 8,544 endpoints
     - -12.2 ps, lrn1_i[22] to learn_port_q[92], 2 of 9,641 endpoints
   * - hold, FF
     - -17.1 ps, upd_i[129] to slot, 57 input-port endpoints
     - -12.9 ps, lrn3_i[59] to learn_port_q[269], 98 input-port endpoints
   * - output hold, FF
     - met
     - -1.0 ps, u_engine.entry_wdata[9] to scan_out[2], 1 endpoint
   * - clock slew at TT (limit 60 ps)
     - met (25 pins over in the first pass)
     - met (21 pins over in the first pass)
   * - data slew
     - met
     - 95 pins over at SS, worst 0.3867 ns (0.4038 ns at FF) against 0.32 ns, on the 95 loads of one
       BUFx10 (net5276); the first pass had 11 pins at 0.3226 ns
   * - M4 spacing at the stacked SRAMs
     - none
     - none (7 in the first pass)
   * - extracted mean insertion SS / TT / FF
     - 221.7 / 167.3 / 135.9 ps
     - 200.3 / 156.7 / 131.4 ps
   * - IR drop, bench, coverage, mutants, DRC, LVS, crossings
     - pass
     - pass
   * - hold buffers (scripts/check_targets.tcl)
     - 11.03% of cell area, over 10%
     - 5.24%
   * - SLVT (scripts/check_targets.tcl)
     - 8.34% of cells
     - 11.00%
   * - cells after routing
     - 18,266
     - 30,353
   * - power (sign-off)
     - 78.4 mW
     - 84.0 mW

The replica of this pass is not valid: one SRAM clock pin (``u_way6.u_mem``) was hung from the
parent of a clock-gated leaf (a learn filter entry's gated clock), so the SRAM was clocked only when
that entry was written. Sign-off's equivalence and RTL checks found the changed clock input and
gate-level simulation failed 7 of its 24 runs. The flow now accepts only leaves that reach the
clk port through buffers alone (053a34b); on the same placed replica the SRAM then hangs from
``clknet_4_5_0_clk_regs``. The engine's SRAMs all hung from the ungated tree, and its checks pass.

The two partitions' extracted mean insertion now differs by 21 ps at SS and 4.5 ps at FF, against
48 and 16 ps in the first pass. The engine's slew misses come from one high-fanout net that the
flow leaves with 95 loads; the SDC sets no fanout limit.

Third pass (make signoff at 0a75146, clean clone)
-------------------------------------------------

``make signoff NUM_CORES=14`` rebuilt both partitions from an empty build folder in a fresh clone
of 0a75146, seven threads a partition (``PARTITION_CORES``), with two changes since the second
pass: SRAM clock pins only on leaves of the ungated tree (053a34b), and repair splitting nets of
more than 40 loads (``FDB_MAX_FANOUT``, a flow-only limit in flow/common/stage_setup.tcl; the modes'
SDC sets none). The replica took 1 h 24 min to its views (detailed routing 1 h 8 min) and the engine
1 h 4 min (routing 42 min), both with 0 violations. The partitions' files did not change after
0a75146 (the later commits of this pass touch the top, the scripts and the records). The first
start of the partitions' sign-off runs stopped at once on files that an interrupted start had left
in their folders; they ran again in a second ``make signoff`` at 470751f, with ``--record``
(runs/signoff.csv), 4 threads each:

.. list-table::
   :header-rows: 1

   * - Figure
     - fdb_replica
     - fdb_central
   * - verdict
     - SIGNOFF OPEN: every miss pending (slack), 25 checks pass
     - SIGNOFF FAIL: slack and electrical, on eight pending rows that no longer fail (the slew on
       the net of 95 loads and the output hold of scan_out[2], gone); those rows are now removed
   * - setup, SS
     - -3.6 ps, upd_i[58] to entry_word[58], 4 of 8,544 endpoints
     - -7.4 ps, scan_in[3] to the SI pin of u_regs.pos[0], 1 of 9,641 endpoints
   * - hold, FF
     - -17.5 ps, key_i[58] to key_q[58], 43 input-port endpoints
     - -11.8 ps, lrn3_i[45] to learn_port_q[255], 97 input-port endpoints
   * - output hold, FF
     - met
     - met
   * - data slew and capacitance
     - met
     - met (95 pins over in the second pass)
   * - equivalence, RTL, gate-level simulation
     - pass (the second pass's gated SRAM clock is gone)
     - pass
   * - clock slew, IR drop, bench, coverage, mutants, DRC, LVS, crossings
     - pass
     - pass
   * - extracted mean insertion SS / TT / FF
     - 219.8 / 165.8 / 134.5 ps
     - 199.3 / 155.0 / 129.3 ps
   * - hold buffers (scripts/check_targets.tcl)
     - 10.88% of cell area (3,456 cells), over 10%
     - 5.15%
   * - SLVT (scripts/check_targets.tcl)
     - 8.45% of 18,243 cells
     - 11.03% of 30,465 cells
   * - power (sign-off)
     - 81.7 mW
     - 84.0 mW

With the pending rows brought up to date (4589a34), the engine's sign-off ran again on the same
layout (``--out build/signoff/fdb_central_open``, ``--record``, 4 threads, 20 min): SIGNOFF OPEN,
25 checks pass, open: slack (the same figures).

The partitions' mean insertion differs by 20.5 ps at SS and 5.2 ps at FF. The input-port hold
misses keep the cause found in the second pass. The pictures runs/fdb_replica_routed.png and
runs/fdb_central_routed.png are of this pass's GDS.

Fourth pass (make signoff at bcf1c36, clean clone)
--------------------------------------------------

``make signoff NUM_CORES=14`` in a clean clone of bcf1c36 built both partitions side by side on
seven threads each (03:04 to 04:16; detailed route 57 min for the replica and 34 min for the
engine, 0 violations each) and ran their sign-off beside the top's build, 4 threads each
(runs/signoff.csv, written by that run). The replica's south-edge pins now spread over 140 um
(515a9af); the engine's flow and RTL are unchanged since the third pass, and its final netlist is
the same file.

.. list-table::
   :header-rows: 1

   * - Figure
     - fdb_replica
     - fdb_central
   * - verdict
     - SIGNOFF OPEN: every miss pending (slack), 25 checks pass
     - SIGNOFF OPEN: every miss pending (slack), 25 checks pass
   * - setup, SS
     - -3.1 ps, upd_i[20] to entry_word[20], 1 of 8,544 endpoints
     - -7.4 ps, scan_in[3] to the SI pin of u_regs.pos[0], 1 of 9,641 endpoints
   * - hold, FF
     - -17.7 ps, upd_i[129] to slot, 56 input-port endpoints
     - -11.8 ps, lrn3_i[45] to learn_port_q[255], 97 input-port endpoints
   * - equivalence, RTL, gate-level simulation, clock slew, IR drop, bench, coverage, mutants,
       DRC, LVS, crossings, electrical
     - pass
     - pass
   * - extracted mean insertion SS / TT / FF
     - 223.4 / 169.2 / 137.6 ps
     - 199.3 / 155.0 / 129.3 ps
   * - hold buffers (scripts/check_targets.tcl)
     - 10.93% of cell area (3,480 cells, 350.1 of 3,203.2 um2), over 10%
     - 5.15%
   * - SLVT (scripts/check_targets.tcl)
     - 8.31% of 18,288 cells
     - 11.03% of 30,465 cells
   * - power (sign-off)
     - 81.8 mW
     - 84.0 mW
   * - own IR drop (scripts/ir_sum.py)
     - VDD 0.622%, VSS 0.970% (limit 1%)
     - VDD 0.385%, VSS 0.367%

The replica's input-port hold misses keep their cause (the port registers' clocks against the
budget's reference register). Its views' mean insertion at SS is 24.1 ps from the engine's (the
third pass: 20.5 ps); across the hierarchy, with the top's tree, the clock report reads 14.7 ps
(runs/fdb_top_routed.rst). The pictures runs/fdb_replica_routed.png and runs/fdb_central_routed.png
are of this run's GDS (M3 to M6).
