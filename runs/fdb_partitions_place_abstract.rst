Partition placement with the port reset register, and abstracts for the top
===========================================================================

Both partitions were synthesized again and placed from the RTL of 9076b15 (the same RTL as f6f0afd,
which registers rst_n at the partition port), with ``make -C flow replica-abstract`` and
``central-abstract`` at NUM_CORES=4. The flow files are those of the working tree, not committed.
Timing is at SS with ideal clocks, placement parasitics, 24 ps setup uncertainty and the 5% and 10%
derates. The RTL was taken from a checkout of 9076b15. The later rewrite of the array-field selects
(8053c81) is not in these databases, and the next ``make`` synthesizes it afresh.

Reset cleared, scan_en left
---------------------------

The port register took every rst_n path out of the way. From rst_n the central engine now has
+266.8 ps, to the one register at the port. The first placement on the new RTL still missed by 1.7 ps
at 94 endpoints, and every one of them was a scan flop's SE pin fed from the scan_en port::

  scan_en (in)                          424.1
  input361/Y   BUFx12                   460.2
  place5640/Y  BUFx24                   543.4
  rebuffer5697/Y BUFx10                 580.6
  place5600/Y  BUFx6f                   622.5
  place5598/Y  BUFx2                    661.4
  place5597/Y  BUFx6f (fanout 32)       704.1
  g_free[0].u_free_map.first_free[4]/SE 717.4   required 715.7   slack -1.7

The flow leaves scan_en free so that the shift paths get hold repair, and it therefore timed scan_en
against the functional 400 ps budget at 800 ps. Sign-off never times that path: functional mode
holds scan_en at 0, and shift mode holds it at 1. The flow's functional SDC now sets a setup false
path from scan_en when neither FDB_TEST_PINS_HELD nor FDB_ABSTRACT is set, so only the flow sees it.
Hold from scan_en is still repaired. Both partitions were run again with that change.

The price is a slow scan_en net. With no setup goal the flow only buffers it for slew and fanout,
and against 800 ps it is 1,008 ps late in the replica and 2,161 ps late in the central engine
(about 2.9 ns after the edge there, the 400 ps input delay included). That fits the 10 ns shift
period. The
abstract sessions print these as their worst setup slack, since they read the SDC without the false
path. If scan_en must switch within a few shift cycles, a multicycle of two in the flow would keep a
proper tree.

Results
-------

=========================== ============= ============= ============= =============
Figure                      replica,      replica,      central,      central,
                            first run     scan_en fix   first run     scan_en fix
=========================== ============= ============= ============= =============
Worst setup slack (SS)      +30.1 ps      +37.4 ps      -1.7 ps       +116.0 ps
Setup TNS (SS)              0             0             -61.2 ps      0
Violating endpoints         0             0             94            0
Hold (FF, ideal clock)      -49.7 ps      -49.7 ps      -22.7 ps      -23.9 ps
Placed cells                14,238        14,149        27,839        27,693
Standard-cell area          2,690 um2     2,681 um2     3,964 um2     3,937 um2
Utilization                 53.0%         52.9%         52.6%         52.5%
SLVT share                  9.4%          9.5%          7.3%          7.8%
=========================== ============= ============= ============= =============

Utilization counts cells, taps and the eleven macros over the core. With FDB_TEST_PINS_HELD=1, as
sign-off reads the functional mode, the figures are the same. The earlier run records had +15.5 ps
for the replica and -2.0 ps for the central engine.

The replica's worst path reads way 4 and checks its parity through six XNOR2 levels and two OR
gates into ``s3_parity``, 714.6 ps against 752.0 ps. Next come the way address pins, hash output
to ``u_way4.u_mem/addr_in[7]`` at +39.3 ps. The central engine's worst path runs from
``u_engine.way_match_q[4]`` through the way choice to ``u_engine.flight_key_q[58]`` at +116.0 ps.
In the first run, before the scan_en change, its outputs had +112 ps and its worst
register-to-register path +80 ps.

Abstracts
---------

``flow/common/abstract.tcl`` writes each partition's LEF and its SS and FF Liberty into
``build/fdb_replica`` and ``build/fdb_central``, one openroad session for each corner, from
``3_place.odb`` with placement parasitics. It reads the functional SDC without set_driving_cell, so
the input arcs carry no driver, and with the clock's source latency set to 0. The test pins are
left free, so the model keeps their arcs for the top's shift mode.

These views come from placed partitions, not routed ones, and they are estimates. Their clock is
ideal, so the clock-to-output and the setup and hold arcs leave out the partition's clock tree. The
derates are in the arcs, and the top derates the block's cells again, which costs a few picoseconds
of pessimism at both corners. Some arcs at SS and FF:

========================== ========== ==========
Arc (smallest load)        SS         FF
========================== ========== ==========
replica clk to res_o[0]    220.1 ps   108.1 ps
replica key_i[0] setup     52.0 ps    31.1 ps
replica key_i[0] hold      -33.5 ps   -21.8 ps
central clk to upd_east_o  217.0 ps   113.5 ps
========================== ========== ==========

The separate sessions give the fast view its own clock-to-output. The replica is 150.858 x 130.499
um and the central engine 82.972 x 269.997 um.

Not run: clock tree, hold repair, routing. The replica and central early sign-off runs are in
``fdb_signoff_early.rst``.
