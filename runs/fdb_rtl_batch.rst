fdb_top: RTL batch after freeze, ring node address and lk_hold port register
=============================================================================

Two changes to the top's RTL after the freeze, each with its constraints, documents and model.
Neither has been through a layout or a full sign-off run yet.

Ring node address (design review, R5)
-------------------------------------

Review row R5 (high) showed that the node address ``{0x28, half}`` is the same for the eight slices
of a half, so on a ring through several slices of a half the first one takes every command and the
others cannot be reached.

``fdb_top`` now has a static strap ``slice_number[2:0]`` on the west edge beside ``half``, and the
ring node answers ``{0x5, slice_number, half}``. The fixed part ``NODE_ADDR_FIXED`` (4 bits) in
``fdb_pkg`` replaces the 7-bit ``NODE_ADDR_BASE``. Slice 0 keeps the old addresses, because
``{0x28, h}`` and ``{0x5, 3'b000, h}`` are the same byte.

=================== ============================== ==========================================
                    Before                          After
=================== ============================== ==========================================
address             ``{0x28 (7 bits), half}``       ``{0x5 (4 bits), slice_number, half}``
half 0              0x50 for all eight slices       0x50, 0x52, ... 0x5E for slices 0 to 7
half 1              0x51 for all eight slices       0x51, 0x53, ... 0x5F for slices 0 to 7
=================== ============================== ==========================================

The node's handling of a frame that is not for it is unchanged: a frame whose address differs in
any bit, another slice's included, is forwarded one cycle later exactly as it came, whatever its
control field and FCS, and is neither answered nor counted. The strap is timed like ``half``
(360 ps input delay on ``clk`` in both modes, the same ``[[timing.port]]`` entries and the static
crossing entry in signoff/fdb_top.toml) and placed with ``lk_hold`` and ``half`` in
flow/fdb_top/pins.tcl. The ring node reads the port directly, as it does ``half``.

The testbench drives ``slice_number`` from ``+slice=N`` (default 0) and addresses its frames, and
its frames for other nodes, with it. No run of the bench sets ``+slice`` yet, and the run that R5
names (test=ring with a non-zero slice number and a command for another slice) is still to be
written. The reference model gained ``node_address`` and ``ring_taker`` with a self-test of the
address map. The four-state check ties the strap to 0.

Documents: doc/spec.rst (Register ring), doc/spec/top.rst, doc/interface.rst (top ports, ring
frame), doc/integration.rst (straps, the table of the 16 slices' settings) and R5 closed in
doc/design_review.rst.

lk_hold port register (sign-off slack report, make signoff at bcf1c36)
----------------------------------------------------------------------

The top's sign-off run misses output setup at ``lk_hold``::

  fdb_top:slack:output_setup/func/SS        -131.9 ps, lk_hold, 3 of 168 endpoints
  fdb_top:slack:output_setup/func/TT        -60.7 ps, lk_hold, 1 endpoint
  fdb_top:slack:output_setup/func/FF        -19.1 ps, lk_hold, 1 endpoint

One register, ``lk_hold_q``, drove both the port and the register bus master's STATUS read, and
placement put it far from the west-edge pin. The port now has a register of its own,
``lk_hold_port_q``, with the same input and reset (1 while ``core_rst_n`` is low), and
``lk_hold_q`` is left for the register bus master. Placing the new register at the port is left to
the flow.

With ``(* keep *)`` on ``lk_hold_port_q`` alone, the top's synthesis (``make -C flow
top-early-synth``) still merged the two, keeping the marked register and moving the other's load to
it. Both ``always_ff`` blocks now carry ``keep``:

.. list-table::
   :header-rows: 1

   * - Synthesis of the top
     - Registers
     - Loads
   * - before the change
     - ``lk_hold$_SDFF_PN1_``
     - the port's inverter and the register bus master's read mux
   * - ``keep`` on the port register alone
     - ``lk_hold$_SDFF_PN1_``
     - no cell left from ``lk_hold_q``
   * - ``keep`` on both
     - ``lk_hold$_DFF_P_`` and ``lk_hold_q$_DFF_P_``
     - the port's inverter, and the register bus master's read mux

Note that the netlist names the port register after the port (``lk_hold$_DFF_P_``, source line of
``lk_hold_port_q``), since ORFS names a register after the net that it drives and that net is the
port. A flow query must therefore use ``lk_hold$*``, which does not match ``lk_hold_q$*``. A
``keep`` on the ``lk_hold_port_q`` wire was tried and dropped, because synthesis then drove the
wire through an extra buffer and the register kept the port's name.

Runs
----

At 1a0f5c6 (the ring node address at bd98107, the port register at 1a0f5c6), each sign-off run in
its own empty output folder:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/fdb_top.toml --only design,bench,coverage -j 4``
     - SIGNOFF PARTIAL: design 14 of 14, bench 16 of 16, coverage 3 of 3 (lines 97.8%, 1,180 of
       1,207, branches 98.1%, 410 of 418)
   * - ``signoff run signoff/fdb_replica.toml --only design,bench -j 4``
     - SIGNOFF PARTIAL: design 14 of 14, bench 15 of 15
   * - ``signoff run signoff/fdb_central.toml --only design,bench -j 4``
     - SIGNOFF PARTIAL: design 14 of 14, bench 15 of 15
   * - ``make -C tests/x_check``
     - X_CHECK PASS after 800 cycles
   * - ``python3 model/test_model.py``
     - 12 passed, 0 failed
   * - ``make -C flow top-early-synth NUM_CORES=4``
     - 5,179 cells and 794.2 um2 (5,152 and 785.8 um2 before), check clean
   * - ``signoff run signoff/fdb_top.toml -j 4 --early`` on that netlist
     - SIGNOFF PARTIAL: constrained 12 of 12, exceptions 2 of 2, sdc 21 of 21

The bench figures are those of before (1,210.9 M lookups/s, latency 9 cycles, spread 0, parity
repair 2,818 slot periods), since every run keeps slice 0 and the stimulus is unchanged.

Outside the committed runs, the bench binary ran test=workload, learn, ring, reset_core,
reset_ring, reset_both, parity and table_ops with ``+half=1 +slice=5``, and all passed. A copy of
the ring node that ignores the strap (address ``{0x5, 3'b000, half}``) passes test=ring at slice 0
and fails it at ``+slice=5`` (``command 15a1... for this node was not taken off the ring``), so the
bench's committed runs alone cannot tell the two apart until the R5 run exists. The model's new
self-test fails on a model that leaves the slice out of the address, and on one that compares only
bits 7:1.

Not run: mutants, equivalence, gate-level simulation, crossings and every layout check. The
output setup at ``lk_hold`` is still pending until the top is rebuilt with the port register
placed at the pin.
