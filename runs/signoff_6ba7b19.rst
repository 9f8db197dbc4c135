make signoff at 6ba7b19, and its top again from the fill stage at 100e6cd
==========================================================================

``make signoff NUM_CORES=14`` ran in a clean clone of 6ba7b19 with an empty build folder on a
replaced build machine, started at 03:01 on 2026-12-29. 6ba7b19 has the flow, constraints and RTL
of ec528b9: the commits between them (7fbc2ac, 45e1233, 6ba7b19) change only the README, run
records, runs/*.csv and signoff/pending. This is the build that make signoff at ec528b9
(runs/signoff_ec528b9.rst) did not finish: that build stopped in the top's detailed route.
It went through, with 15 passed and 5 failed. Three of the failures came from the constraints and
the tree's balance, and were mended in 1467d3d and 100e6cd; ``make signoff`` then ran again in the
same clone, updated to 100e6cd, from the top's fill stage on (last section).

The partitions
--------------

Both partitions built the same layouts as at ec528b9 and 7c8d45a (the same figures) and read
SIGNOFF PASS, 27 passed each (build/signoff/summary.txt: signoff_fdb_replica 1,708 s,
signoff_fdb_central 2,023 s). Sign-off's slack items::

                          setup SS    hold FF    setup shift SS   output setup shift SS   hold shift FF
  fdb_replica             +4.7 ps     +8.0 ps    +3,333.1 ps      +313.2 ps               +8.0 ps
  fdb_central             +5.2 ps     +6.6 ps    +3,278.0 ps      +349.9 ps               +6.6 ps

(fdb_central's worst setup, +5.2 ps, is an output item; its register-to-register setup at SS reads
+7.9 ps, and its worst hold, +6.6 ps, is the output hold of upd_west_o[75] in shift at FF.)

The top's global route
----------------------

The top's global route stage printed the same guides as at ec528b9, line for line: the flow's own
route (clock layers M4 to M7) left 80 of the H-tree's guides off M6 and M7, and the tree's own
route, whose guides replace them, none. scripts/htree_layers.tcl, stage grt, on 5_1_grt.odb::

  htree_layers: 16 nets: clk, clk_htree_root, clk_htree_mouth_east, clk_htree_mouth_west, clk_htree_east, clk_htree_central, clk_htree_west, clk_tap_u_rep3, clk_tap_u_rep2, clk_tap_u_central, clk_tap_u_rep1, clk_tap_u_rep0, ...
  htree_layers: 0 guides off M6 M7
  htree_layers: PASS

and with the layers narrowed to M7 alone (FDB_HTREE_CHECK_LAYERS=M7-M7), which must fail::

  htree_layers: 36 guides off M7
  htree_layers: FAIL

The top's detailed route
------------------------

The detailed route took 1 h 41 min 56 s (elapsed; 809% CPU, 14.8 GB peak) and ended with no
violation; the route ECO round that follows it found 0 markers and did nothing. The timing ECO
stage (flow/common/timing_eco.tcl through flow/fdb_top/pre_fill.tcl, 4 min 30 s)::

  timing_eco: before: worst setup -66.6 ps, worst hold 5.2 ps, 43 endpoints under 5.0 ps of setup, 0 under 0.0 ps of hold
  timing_eco: after: worst setup 6.5 ps, worst hold 5.2 ps, 0 endpoints under 5.0 ps of setup, 0 under 0.0 ps of hold, 15 cells swapped

The 15 swaps were all to SLVT: four hold delay cells on the register bus request payload
(g_bus[0] and g_bus[1] u_request.payload_q), the two response stations' control registers, three
of the master's registers (bus_data_q[29], rsp_data_o[24]), core_rst_n and five buffers.

The top's sign-off (6ba7b19)
----------------------------

SIGNOFF FAIL fdb_top: 24 passed; failed crossings, slack, electrical; open ir. The failures::

  FAIL  electrical   13 of 19 items passed
        fail pending/slew/func/SS: nothing fails under the pending row fdb_top:electrical:slew/func/SS: remove the row
        (and the same for the other five slew rows)
  FAIL  slack        33 of 37 items passed
        fail setup/shift/SS: -5.2605 ns (at least 0), scan_en to u_rep3/scan_en; 1760 of 6475 endpoints miss, by 6584 ns in all
        fail setup/shift/TT: -4.7271 ns ...
        fail setup/shift/FF: -4.4403 ns ...
        fail pending/setup/func/SS: nothing fails under the pending row fdb_top:slack:setup/func/SS: remove the row
  FAIL  crossings    10 of 11 items passed
        fail unlisted/shift: 6 crossings with no [[crossing]] entry: core_rst_n (clk) to u_ring_node.u_core_rst_sync.stage1 (ring_clk), ring_rst_n (asynchronous) to u_ring_reset_sync.stage1 (ring_clk), rst_n (asynchronous) to u_core_reset_sync.stage1 (clk) and 1 more

So the top met setup (+6.5 ps at SS in functional mode) and hold (+7.0 ps at FF), and every data
pin its slew limit, for the first time; the seven pending rows of those items had nothing under
them. The IR items read the same as at 7c8d45a: 3.941% (VDD, u_rep0) and 3.973% (VSS, u_rep2),
the 'tool:' rows. Everything else passed, DRC and LVS included.

The shift setup miss came from the constraints, not the layout. The top's shift SDC gives scan_en
an input delay against each shift clock, so the path from scan_en with ring_clk's delay into a clk
scan flop counted as a ring_clk-to-clk crossing, under the crossing bound of 800 ps (flat: scan_en
at 4,170.8 ps, at the SE pin of u_rep3's filter entry at 6,282.0 ps, against 744.5 ps required).
The crossings came from the same change: with scan_en no longer held at 1 in shift, the reset
synchronizers' D pins are live in that mode too, and their entries named only the functional mode.

Flat timing (scripts/flat_timing.tcl)::

  func_ss   PASS   setup 6.5 ps (0), hold 30.3 ps (0), crossing setup 85.3 ps (0), hold 57.2 ps (0)
  func_ff   PASS   setup 175.7 ps (0), hold 7.0 ps (0), crossing setup 197.6 ps (0), hold 17.8 ps (0)
  shift_ss  FAIL   setup -5537.4 ps (21828), hold 30.3 ps (0), crossing setup -5537.4 ps (20073), hold 57.2 ps (0)
  shift_ff  FAIL   setup -4606.9 ps (21828), hold 7.0 ps (0), crossing setup -4606.9 ps (20073), hold 17.8 ps (0)

scripts/scan_enable.tcl: the partitions as at ec528b9 (replica 3,877 SE pins, setup +4,255.8 ps,
hold +130.5 ps at SS; engine 4,565, +4,166.4 and +114.3 ps; hold +36.0 and +26.0 ps at FF); the
top's 1,760 ends all timed, setup -5,260.5 ps at SS and -4,440.3 ps at FF (the same cause), hold
+992.1 ps. scan_enable_fails passed (each level refused with scan_en held).

The H-tree on the routed top
----------------------------

scripts/htree_layers.tcl, stage route, on 6_final.odb (um of each net's wire by layer; "off" counts
the terminals' stubs too, "away" only segments more than 2 um from every terminal)::

  clk                      M7 5.6, M3 0.3, M5 0.1           0.42 um off M6/M7,  0 segments away
  clk_htree_root           M6 92.0, M4 3.1, M5 2.8, M2 0.6  6.81 um off,       17 away
  clk_htree_mouth_east     M7 142.3, M6 7.6                 0.13 um off,        0 away
  clk_htree_mouth_west     M7 142.0, M6 0.6                 0.45 um off,        0 away
  clk_htree_east           M6 46.4, M4 31.1, M5 11.3, M2 7.2, M7 6.2, M3 2.6   52.20 um off, 55 away
  clk_htree_central        M7 83.1, M6 25.5, M5 1.8, M4 1.4 4.36 um off,       11 away
  clk_htree_west           M6 73.1, M5 10.5, M7 5.1, M4 4.6, M3 3.1, M2 4.3    22.43 um off, 55 away
  tap and partition delay nets (9)                          0.27 to 6.28 um off, 0 away
  htree_layers: 138 segments off M6/M7 away from their terminals, 0 on M6 over a partition
  htree_layers: update bus: 532 nets, 791 wires on M6/M7; nearest to the tree 0.096 um (clk_htree_west and net3076 on M6), required 0.096 um; 0 pairs nearer
  htree_layers: FAIL

Every guide of the 16 nets was on M6 or M7, and the detailed router still left them: it takes the
guides as a cost, not a bound, and OpenROAD's detailed_route has no layer range for one net. Most of
the 138 segments are jogs of 0.01 to 2 um from an M6 track down to M5 (and on to M4 or M2 on the
east and west branches) and back; the longest is a 22.9 um run of clk_htree_east on M4 at
y = 148.4 um from x = 326.7 to 349.6 um, in the east middle channel. The mouth nets, which at
7c8d45a lay on M5, are on M7. The spacing from the update bus holds. This stays a miss (signoff/pending,
htree_route); htree_layers_fails passed.

The clock report (scripts/clock_report.tcl)::

                               SS        FF
  taps: u_central              188.2     130.1 ps
        u_rep0 .. u_rep3       213.2 to 215.0   144.1 to 145.2 ps
  tap spread (limit 20)        26.8      15.0 ps
  skew (limit 100)             103.0     76.1 ps
  insertion max (limit 595)    470.3     304.2 ps
  partitions' means (15)       23.7      7.1 ps apart
  station offset (20)          38.2      22.8 ps (the engine's stations)
  failed                       tap_spread, clk_skew, partition_mean_mismatch, station_offset; FF station_offset

With the tree on M6 and M7 the engine's branch came out faster than the estimate that balanced it:
its pin 26 ps before the replicas', which carry one delay buffer each from the tree step. Read flat,
the partitions' own trees differ little (the engine's registers 214.5 ps behind its first clock
cell, a replica's 210.4 ps), so the spread is the top's.

The other scripts passed: targets (hold cells, SLVT share), ir_top (stand-in 1.123% VDD, 0.796%
VSS), ir_sinks, ir_sum (end to end 1.877% and 1.764%), scan_links and scan_shift.

What changed for the second run
-------------------------------

- 1467d3d: in the top's shift SDC, each clock's input delay on scan_en times only that clock's scan
  flops (a false path from the other clock through scan_en, both ways; these are crossings, not
  paths inside one clock), and the three reset crossings are listed for shift too. Tried on this
  build's layout with ``signoff run --only crossings,slack``: crossings 11 of 11, slack 36 of 37,
  the one miss the stale pending row. The seven pending rows with nothing under them came out.
- 100e6cd: flow/fdb_top/clock_balance.tcl, ahead of the timing ECO in the fill stage: the routed top
  extracted and timed at SS in a session of its own; a partition whose clock pin comes more than
  5 ps before the latest gets the buffers that clock it alone one flavour slower, nearest its pin
  first, while that brings it nearer. On this build's 5_2_route.odb it swapped htree_tap_u_central
  and htree_central from BUFx12f L to R (the engine's pin 173.9 -> 186.3 -> 199.4 ps, the
  replicas' 210.8 to 212.7 ps; the session's pin is the partition's port, before the engine's own
  longer wire to its first clock cell). The same two swaps tried in the flat sessions with
  replace_cell: tap spread 1.9 ps at SS and 3.9 ps at FF, means 5.0 and 5.6 ps apart, skew 83.9 and
  64.9 ps, the engine's station offset 17.3 ps at SS; rep2's 22.5 ps and the engine's 22.8 ps at FF
  stay over 20; flat func setup +6.3 ps, hold +30.3 (SS) and +7.0 ps (FF). One swap alone gave a
  spread of 14.4 ps and means 10.3 ps apart.

The top from the fill stage at 100e6cd
--------------------------------------

The clone was brought to 100e6cd, the top's results from its fill stage on were deleted
(5_3_fillcell.odb, 5_route.*, 6_*), and ``make signoff NUM_CORES=14`` ran again from 17:26. The
flow's make redid only the top's fill stage, its final stage and GDS, and the partitions' GDS
merge (the same layouts). The fill stage (12 min 50 s)::

  clock_balance: u_central clock pin at 173.9 ps, latest 212.7 ps; buffers that clock it alone: htree_tap_u_central, htree_central
  clock_balance: u_central htree_tap_u_central BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R: pin from 173.9 to 186.3 ps
  clock_balance: u_central htree_central BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R: pin from 186.3 to 199.4 ps
  clock_balance: u_rep0    clock pin at 211.2 ps, latest 212.7 ps; buffers that clock it alone: partition_delay_u_rep0_03173, htree_tap_u_rep0
  (u_rep1 210.8, u_rep2 212.7, u_rep3 211.8 ps)
  clock_balance: 2 swaps; pins at SS from 199.4 to 212.7 ps (13.3 ps apart)
  clock_balance: 2 swaps applied
  timing_eco: before: worst setup -66.8 ps, worst hold 5.4 ps, 43 endpoints under 5.0 ps of setup, 0 under 0.0 ps of hold
  timing_eco: after: worst setup 6.3 ps, worst hold 5.4 ps, 0 endpoints under 5.0 ps of setup, 0 under 0.0 ps of hold, 16 cells swapped

The timing ECO swapped the same 15 cells as before and wire1124 (BUFx16f R to SL). The engine's
pin stays 13.3 ps early at its port because it has only two buffers of its own; its first clock
cell, behind a longer wire inside the engine, comes within 1.9 ps of the replicas' (below).

The make's summary: 17 passed, 3 failed::

  PASS signoff_fdb_replica (2655 s)          27 passed, SIGNOFF PASS, the figures above
  PASS signoff_fdb_central (2951 s)          27 passed, SIGNOFF PASS
  PASS top_views (2021 s)
  FAIL signoff_fdb_top (3248 s)              26 passed; failed: constrained; open: ir
  PASS flat_timing, scan_enable, scan_enable_fails, htree_layers_fails, targets (3), ir_top,
       ir_top_fails, ir_sinks, ir_sinks_fails, ir_sum, scan_links, scan_shift
  FAIL clock_report                          station_offset only
  FAIL htree_layers                          the routed tree, as at 6ba7b19

The top's run met every slack item (36 of 36: setup +6.3 ps at SS, +149.6 ps at TT, +180.9 ps at
FF; shift setup +435.5 ps at SS; hold +7.0 ps at FF, +30.3 ps at SS) and every electrical item
(13 of 13; clock slew 51.4 ps at TT, port skew 32.1 ps), and failed one item::

  FAIL  constrained  18 of 19 items passed
        fail crossings/shift: clk to ring_clk: no bound on the paths to u_ring_node.address_o[0]$_DFFE_PP_/SE, u_ring_node.address_o[10]$_DFFE_PP_/SE and 239 more; ring_clk to clk: no bound on the paths to core_rst_n$_DFF_P_/SE, ...

The false paths of 1467d3d left scan_en's pairing with the other clock's flops without a bound.
0f41586 gives that pairing one shift period (set_max_delay 10000 -ignore_clock_latency with
-through scan_en, which outranks the crossing bounds). ``signoff run --only
constrained,slack,crossings`` on the same layout: 19 of 19, 36 of 36, 11 of 11. The shift SDC of
0f41586 was in the clone before the make reached its own checks, so flat timing, scan_enable.tcl
and the clock report below read it.

Flat timing (scripts/flat_timing.tcl)::

  func_ss   PASS   setup 6.3 ps (0), hold 30.3 ps (0), crossing setup 75.3 ps (0), hold 74.1 ps (0)
  func_ff   PASS   setup 174.6 ps (0), hold 7.0 ps (0), crossing setup 190.5 ps (0), hold 27.5 ps (0)
  shift_ss  PASS   setup 435.5 ps (0), hold 30.3 ps (0), crossing setup 2821.9 ps (0), hold 74.1 ps (0)
  shift_ff  PASS   setup 599.1 ps (0), hold 7.0 ps (0), crossing setup 2893.2 ps (0), hold 27.5 ps (0)

scripts/scan_enable.tcl::

  fdb_replica_ss: setup_untimed_ends = 0 setup_worst_slack_ps = 4255.8 hold_untimed_ends = 0 hold_worst_slack_ps = 130.5 verdict = PASS
  fdb_replica_ff: setup_untimed_ends = 0 setup_worst_slack_ps = 4822.7 hold_untimed_ends = 0 hold_worst_slack_ps = 36.0 verdict = PASS
  fdb_central_ss: setup_untimed_ends = 0 setup_worst_slack_ps = 4166.4 hold_untimed_ends = 0 hold_worst_slack_ps = 114.3 verdict = PASS
  fdb_central_ff: setup_untimed_ends = 0 setup_worst_slack_ps = 4744.7 hold_untimed_ends = 0 hold_worst_slack_ps = 26.0 verdict = PASS
  fdb_top_ss: setup_untimed_ends = 0 setup_worst_slack_ps = 3850.4 hold_untimed_ends = 0 hold_worst_slack_ps = 967.6 verdict = PASS
  fdb_top_ff: setup_untimed_ends = 0 setup_worst_slack_ps = 4547.2 hold_untimed_ends = 0 hold_worst_slack_ps = 988.0 verdict = PASS

(3,877, 4,565 and 1,760 ends.) The clock report::

                               SS              FF
  taps: u_central              213.7           141.3 ps
        u_rep0 .. u_rep3       213.1 to 215.0  143.9 to 145.2 ps
  tap spread (limit 20)        1.9             3.9 ps
  skew (limit 100)             83.9            64.9 ps
  insertion max (limit 595)    470.3           304.2 ps
  partitions' means (15)       5.0             5.6 ps apart
  station offset (20)          22.5 (rep2; rep3 21.5, rep0 19.7, rep1 17.6, engine 17.3)
                                               22.8 ps (the engine; rep3 15.6)
  failed                       station_offset  station_offset

scripts/htree_layers.tcl read the same as at 6ba7b19 (the swaps keep every wire): 0 guides off
M6/M7, 138 segments off them after routing, the update bus at 0.096 um. Targets: hold cells
9.43%, 3.27% and 8.95% (replica, engine, top), SLVT 8.78%, 6.82% and 8.44%. IR: the stand-in
1.123% (VDD) and 0.796% (VSS) at the top, end to end 1.877% and 1.764%. scan_shift: replica 1,002
shifts, engine 1,174, the top's six chains 5,054, no mismatch. Cells: the top 11,270 placed, all
levels 116,943.

The routed top, M6 and M7 shown, is runs/fdb_top_routed_100e6cd.png (flow/gds_picture.py on
6_final.gds, every other layer hidden).

The top's sign-off at 0f41586
-----------------------------

In the same clone at 0f41586, ``signoff run signoff/fdb_top.toml -j 8 --record`` on the top's
layout of the make above (its own --out), after ``make -C flow top-views`` had written the
hand-off views again from 0f41586's shift SDC (views check PASS, netlist PASS)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 45 s
  PASS  size         2 of 2 items passed, 50 s
  PASS  structure    6 of 6 items passed, 52 s
  PASS  design       14 of 14 items passed, 59 s
  PASS  equiv        6 of 6 items passed, 72 s
  PASS  grid         7 of 7 items passed, 102 s
  PASS  crossings    11 of 11 items passed, 119 s
  PASS  electrical   13 of 13 items passed, 145 s
  PASS  parasitics   3 of 3 items passed, 146 s
  PASS  slack        36 of 36 items passed, 146 s
  PASS  corners      11 of 11 items passed, 153 s
  PASS  bench        16 of 16 items passed, 398 s
  PASS  clocks       16 of 16 items passed, 420 s
  PASS  constrained  19 of 19 items passed, 424 s
  PASS  exceptions   3 of 3 items passed, 460 s
  PASS  sdc          21 of 21 items passed, 463 s
  PASS  macros       11 of 11 items passed, 484 s
  PASS  power        4 of 4 items passed, 559 s
  PASS  routing      6 of 6 items passed, 892 s
  PASS  gatesim      24 of 24 items passed, 960 s
  PASS  coverage     3 of 3 items passed, 971 s
  OPEN  ir           0 of 2 items passed, 1155 s
          fail drop/VDD: 3.941 % (at most 2), 27.6 mV at u_rep0 (87.384, 218.637) [open: tool: ... (the pending rows)]
          fail drop/VSS: 3.9734 % (at most 2), 27.8 mV at u_rep2 (345.768, 218.253) [open: tool: ... (the pending rows)]
  PASS  mutants      2 of 2 items passed, 1285 s
  PASS  rtl          7 of 7 items passed, 1300 s
  PASS  lvs          7 of 7 items passed, 1728 s
  PASS  drc          3 of 3 items passed, 4298 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN fdb_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

slack 36 of 36 and electrical 13 of 13 with the figures of the make's run above; constrained 19 of 19.
The top's sign-off run recorded its figures in runs/signoff.csv.
