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
