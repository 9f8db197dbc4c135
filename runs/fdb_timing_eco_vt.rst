Timing ECO by threshold-voltage swap on the routed engine
=========================================================

The engine that make signoff routed at 604b41c misses output setup at SS by 1.0 ps on
``upd_west_o[30]``. Its path is the port register (SDFHx1_ASAP7_75t_L, 74.9 ps from clock to
QN), an INVx3_ASAP7_75t_SL and the BUFx8_ASAP7_75t_SL port buffer, and it arrives at the pin
at 456.7 ps against 455.6 ps required. Repair had ended 10 ps inside the period on estimated
wires, so the miss only shows on the extracted layout. The register is the one cell on that path
that is not SLVT yet.

A swap between the _R, _L and _SL flavours of a cell keeps its footprint, so we added a stage
that runs after detailed routing and before fill (``flow/common/timing_eco.tcl``). It extracts the
routed database with OpenRCX, finds every setup endpoint under ``FDB_VT_SETUP_TARGET`` (0 ps
unless set), tries each faster flavour of every cell on its worst path, and keeps the one with the
largest gain, provided that no path through that cell drops under ``FDB_VT_HOLD_TARGET`` (0 ps
unless set) at any corner. Timing is updated after every swap, and the stage stops when no endpoint
is left or nothing more can be swapped. Before a swap the two masters must have the same size and
the same pins and pin shapes, or the stage stops with an error. We called that check in a session
that read only the cell LEFs: it passed SDFHx1 from _L to _SL, refused INVx3_ASAP7_75t_SL to
INVx4_ASAP7_75t_SL with ``differ in size``, and refused NAND2xp33 to NOR2xp33 (same size) with
``differ in pins or pin shapes``. All 212 cells of the PDK have identical sizes and pin
shapes across the three flavours. Only their obstructions differ.

Port paths in the flow's session
--------------------------------

The flow loads both corners in one session, and the SDC refers port delays to the register
nearest the mean clock arrival over all corners of the session. Sign-off times each corner in a
session of its own, so it refers to another register. On the engine's final database and SPEF
in func mode we compared the worst path to every endpoint. The sessions of one corner hold the
test pins as sign-off does, and the flow's session leaves them free.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, SS alone minus the flow's slow corner (ps)
     - Hold, FF alone minus the flow's fast corner (ps)
   * - from input ports
     - -3.26 (289 endpoints)
     - +2.10 (335)
   * - to output ports
     - +3.26 (291)
     - -2.10 (291)
   * - register to register
     - 0.00 (9,606)
     - 0.00 on 9,524, up to -5.77 on 33

The references were ``u_regs.counters_q[117]`` in the flow's session, ``req_q[7]`` at SS alone and
``g_queue[1].u_queue.entries[24]`` at FF alone. So ``upd_west_o[30]`` read -4.30 ps in the flow's
session and -1.04 ps at SS alone, and the flow's session reads port hold 2.1 ps too high. The 33
register endpoints whose hold differs all have more than 59 ps of hold slack, and we did not trace
them. The flow's session leaves ``scan_en`` and ``test_mode`` free, which is one difference.

The stage therefore times every corner once more in a child session of one corner
(``flow/common/timing_eco_ports.tcl``), which reads a copy of the database, the SPEF and the mode's
SDC as sign-off does, and takes the difference for each port's worst path. The first of these
sessions also writes the SPEF with OpenRCX. The shifts must agree within
0.05 ps for every port of a clock and direction, or the stage stops. Paths to output ports are
shifted exactly. Paths from input ports are only shifted where that lowers the slack, since
find_timing_paths may show a register path to the same endpoint instead. Reading the I/O reference
register from the SDC would have tied the stage to the inner workings of sign-off's helper.

Run
---

The stage of fcec8b7 ran in the flow itself on a copy of the engine's ``5_2_route.odb``, with the
flow's variables and ``PRE_FILLCELL_TCL`` set on the command line, followed by the later stages::

  make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/fdb_central/config.mk WORK_HOME=... \
    NUM_CORES=4 DONT_USE_CELLS=... PRE_FILLCELL_TCL=flow/common/timing_eco.tcl \
    do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
    do-6_report do-gds

Its lines::

  timing_eco: max in clk port paths -3.26 ps in a session of one corner (335 ports)
  timing_eco: max out clk port paths +3.26 ps in a session of one corner (291 ports)
  timing_eco: min in clk port paths +2.10 ps in a session of one corner (335 ports)
  timing_eco: min out clk port paths -2.10 ps in a session of one corner (291 ports)
  timing_eco: upd_west_o[30]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, +18.1 ps at upd_west_o[30]
  timing_eco: before: worst setup -1.0 ps, worst hold 5.0 ps, 1 endpoints under 0.0 ps
  timing_eco: after: worst setup 4.9 ps, worst hold 5.0 ps, 0 endpoints under 0.0 ps, 1 cells swapped
  timing_eco: swapped upd_west_o[30]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, +18.1 ps

The stage took 310 s of the fill step (44 s without it): two child sessions of about a minute and
a half each, and full timing reports before and after. Fill then placed 53,178 filler cells, as in
the original build, and the final step ran through. Its SPEF equals the original one except for
the swapped register's cell name on its five pins.

A first version extracted in the flow's own session. The database that fill then wrote kept the
wires as OpenRCX had reordered them, and an XOR of the merged GDS against the original found 34,879
small differences on M2 to M6 (4.3 um2 on M2), besides the register's threshold-voltage layers. The
final step extracts only after it has written the database, so the original never carried them. The
stage now extracts in the first child session, and the flow's session only reads the SPEF. With
that, the final DEF differs from the original only in the register's master, and the XOR of the two
GDS files only on layers 97 and 98 (the threshold-voltage layers) over the register's 1.35 x 0.27
um.

Results
-------

We timed the original and the new final database, each with its own final SPEF, in sessions of
one corner as sign-off does (the corner's Liberty and the two SRAM views, ``FDB_TEST_PINS_HELD``
set, the level's SDC):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
     - Misses before, after
   * - func, SS
     - -1.04
     - 4.89
     - 32.06
     - 32.06
     - 1, 0
   * - func, TT
     - 51.05
     - 51.05
     - 18.99
     - 18.99
     - 0, 0
   * - func, FF
     - 73.65
     - 73.65
     - 4.97
     - 4.97
     - 0, 0
   * - shift, SS
     - 345.17
     - 345.17
     - 32.06
     - 32.06
     - 0, 0
   * - shift, TT
     - 383.92
     - 383.92
     - 18.99
     - 18.99
     - 0, 0
   * - shift, FF
     - 406.37
     - 406.37
     - 4.97
     - 4.97
     - 0, 0

``upd_west_o[30]`` reads +17.0 ps at SS. No endpoint misses in either mode at any corner. The
faster register lowers the hold slack of its own paths: at FF its D pin from 66.4 to 60.6 ps, the
port from 34.8 to 29.4 ps and the scan link into ``u_regs.counters_q[0]`` from 30.4 to 25.0 ps.
Elsewhere setup moved by at most 0.08 ps.

Into the flow
-------------

The partitions' flow runs the stage since f5192c2, not yet built in a make signoff. It takes one
line in flow/common/partition.mk::

  export PRE_FILLCELL_TCL = $(FDB_FLOW)/common/timing_eco.tcl

The top already uses that hook for flow/fdb_top/fill_keepouts.tcl, which would end with::

  source $::env(FDB_FLOW)/common/timing_eco.tcl

The run above is the partitions' case. Fill and the final step then ran on the swapped database
without a fault.

Sign-off on the swapped engine
------------------------------

The swapped engine's 6_final.odb and 6_final.gds, with the synthesis netlist of the same build, were
put in a clean clone's build folder, and the signoff command ran on them with the engine's own
configuration. The clone's signoff/pending had the engine's row taken out, since that row names the
miss that the swap closes. Every check that the layout or the netlist can change ran; the bench,
coverage, mutant and RTL checks, which read only the RTL and the testbench, did not::

  signoff run signoff/fdb_central.toml -j 10 --only design,placement,grid,size,structure,lvs,crossings,equiv,routing,macros,power,parasitics,electrical,slack,corners,exceptions,constrained,clocks,sdc,ir,drc,gatesim --out ...

  PASS  slack        36 of 36 items passed, 180 s
  PASS  lvs          7 of 7 items passed, 237 s
  PASS  gatesim      24 of 24 items passed, 1225 s
  PASS  drc          3 of 3 items passed, 1294 s
  PASS  ir           2 of 2 items passed, 1297 s
  SIGNOFF PARTIAL fdb_central (not signed off): 22 passed; not run: lock, bench, coverage, mutants, rtl, frozen, antenna, rebuilt, levels, goals, faults, record

The worst output setup at SS is now +4.9 ps (upd_west_o[10]), the worst setup +18.8 ps on an input
(rb_req_i[27]), hold +5.0 ps, and the drop 0.464% and 0.428%, as before the swap. PARTIAL is the
best verdict that a run with --only gives, so this does not sign off the engine: that needs a make
signoff with the stage in the flow.

Not checked
-----------

- The run above left out the bench, coverage, mutant and RTL checks, and was made outside make
  signoff.
- The stage was not tried on the top or on the replica, nor on a case in which hold refuses a swap
  or nothing can be swapped. A trial with ``FDB_VT_SETUP_TARGET=10`` was stopped after three swaps
  (the port buffer of ``upd_west_o[10]``, BUFx24 to SLVT for +5.7 ps, and the port register of
  ``upd_west_o[23]`` for +17.6 ps, after the one above).
- The SLVT share grows by one cell, from 1,938 to 1,939 of 31,322 (6.19%, scripts/check_targets.tcl).
  The stage does not hold it to the specification's 28%.
- The hold check covers every path through the swapped cell. A swap also changes the load on the
  cells that drive it, and only the one-corner timing above covers that.

The stage at the top, and hold swaps
------------------------------------

Two changes at f955cd7, both tried on the top of 2856e84 at global route (its 5_1_grt.odb, in a
scratch build folder, through the flow's own fill stage with the top's pre_fill.tcl) and not yet
on a routed top:

- The top runs the stage before its fillers (flow/fdb_top/pre_fill.tcl), with the test pins held
  at 0 as sign-off reads the functional mode. The engine's rule of one port shift a clock stopped
  it there: the ports under a plain delay bound (the ``half`` strap) shift by 0.7 ps less than the
  other inputs of ``clk``, and the session of one corner lists a path to every endpoint of a port,
  where the stage compared each of them with the port's worst. Each port's paths are now shifted
  by the difference of its own worst path between the sessions.
- Hold misses take a slower flavour of a cell on their path, where setup through the cell keeps
  its target, in the same way as setup misses take a faster one.

An unrouted database has no wires to extract, so for this trial only a copy of the two scripts in
a scratch folder skipped the SPEF, and the targets were raised until something failed
(``FDB_VT_SETUP_TARGET=66``, ``FDB_VT_HOLD_TARGET=-30``; the worst setup there is 64.5 ps and the
worst hold -41.5 ps without wires)::

  timing_eco: setup output571 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, +5.4 ps at scan_out[1]
  timing_eco: setup output573 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, +5.4 ps at scan_out[3]
  timing_eco: setup output572 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, +5.4 ps at scan_out[2]
  timing_eco: hold u_rep0/scan_in[0] at -41.5 ps, nothing left to swap
  timing_eco: hold input400 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_R, +8.2 ps at u_rep0/scan_in[2]
  timing_eco: after: worst setup 69.9 ps, worst hold -41.5 ps, 0 endpoints under 66.0 ps of setup, 1 under -30.0 ps of hold, 4 cells swapped

This shows the stage running through at the top with the partitions as blocks, a hold swap, and
an endpoint with nothing left to swap; the figures themselves carry no wires and say nothing of
the routed top.
