make signoff at 7c8d45a
=======================

``make signoff NUM_CORES=14`` ran in a clean clone of b7395cb with an empty build folder, started
at 20:42 on 2026-12-27. The clone was brought forward before any stage that the commits between
touch had run:

- 220e159 and f1c01b7 change only the top's flow (flow/fdb_top/place_stations.tcl, post_cts.tcl,
  config.mk); they were in the clone at 21:14, and the top's build began at 22:07.
- 302ecdf removes the engine's output-setup row from signoff/pending; it was in the clone at
  21:46, before the partitions' sign-off runs began.
- 7c8d45a corrects the engine's west update budget in signoff/fdb_central.toml (below); it came
  after the make's engine run, which failed on it, and before the engine's run was repeated.

Later commits change only signoff/pending (the rows' text, one row removed after the scripts
passed), the records and the README. Against ae4f8f5 the build changes these inputs:

- the engine's ``upd_west_o`` output budget, 576 -> 566 ps (b7395cb; Tomball-FDB specification,
  Budgets and margins);
- the partitions' abstracts obstruct each routing layer over the whole outline (0e6c57d);
- the top's lk_hold port register gets a data gate of its own beside it (220e159);
- the top's scan links within one leaf clock net take a 15 ps hold margin at the tree's repair, the
  rest 25 ps, and the top's timing ECO aims at +5 ps of setup (f1c01b7).

Trials before the build
-----------------------

These ran while the partitions built, and decided what went into the clone before the top's build.

IR retry. ``signoff run signoff/fdb_top.toml --only ir`` (signoff 1.6d, two threads) on the
ae4f8f5 build, into a folder of its own, gave the figures of that build again::

  OPEN  ir           0 of 2 items passed, 469 s
        fail drop/VDD: 3.941 % (at most 2), 27.6 mV at u_rep0 (87.384, 218.637) [open: tool: ...]
        fail drop/VSS: 3.9731 % (at most 2), 27.8 mV at u_rep2 (345.768, 218.253) [open: tool: ...]

The top's placement with 220e159 and f1c01b7. The ae4f8f5 top was copied up to its I/O placement
and taken again through placement, the tree and global routing (four threads), with ae4f8f5's
partition views (the abstracts before 0e6c57d)::

  place_stations: lk_hold$_DFF_P_ gets its own data gate lk_hold$_DFF_P__data_gate (OR2x2_ASAP7_75t_SL, was _4456_ with 1 other loads), 0.0 um from it
  fdb: 561 scan links within one leaf net take a 15 ps hold margin, the rest 25 ps
  hold cells after the tree: 1,707 cells, 174.2 um2 (ae4f8f5: 2,051 cells, 209.3 um2)
  worst slack max 32.08     (ae4f8f5: 28.60)
  worst slack min 2.83      (ae4f8f5: -0.50)
  global route overflow 0 / 0 / 0

Tap estimates. The H-tree's arrival at each partition's clock pin on the ae4f8f5 top at SS, by
the placement estimate (as the tree's balance sees it), by a global route's estimate on the same
database, and by extraction after routing (scripts/clock_report.tcl)::

                 placement   global route   routed
  u_central        206.6        209.5        230.5
  u_rep0           230.9        238.4        248.6
  u_rep1           230.0        236.0        244.9
  u_rep2           208.7        196.4        198.0
  u_rep3           228.1        215.4        215.7

The global route's estimate sees the east taps come early, as routed, and the placement estimate
does not; the engine's tap it misses by 21 ps. A rebalance of the partitions' delay buffers on the
global route was therefore not put into this build. (In this build the router put both mouth
nets on M5, and the taps came within 14.2 ps without it; see the clock report below.)

Verdicts
--------

::

  SIGNOFF PASS fdb_replica: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fdb_central: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN fdb_top (not signed off): 25 passed; open: ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both partitions are signed off. The engine's PASS is the second run on the same build (below);
the make's own run of the engine said FAIL.

Partitions
----------

Both partitions built side by side on seven threads each and routed with no marker after eight
iterations each. The replica came out the same as at ae4f8f5 figure for figure (its inputs did not
change but for the abstract writer, which runs after the layout). The engine's timing ECO stage
found one endpoint under zero and swapped one cell::

  timing_eco: setup _49009_ INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_SL, +30.9 ps at upd_east_o[27]
  timing_eco: before: worst setup -0.1 ps, worst hold 6.6 ps, 1 endpoints under 0.0 ps of setup, 0 under 0.0 ps of hold
  timing_eco: after: worst setup 5.2 ps, worst hold 6.6 ps, 0 endpoints under 0.0 ps of setup, 0 under 0.0 ps of hold, 1 cells swapped

The west update outputs, which missed by 1.0 and 1.3 ps at 604b41c and ae4f8f5, now meet with the
210 ps driver's share. The engine's output-setup row left signoff/pending (302ecdf) before the
partitions' sign-off runs began.

The make's run of the engine then failed on its configuration, not on the layout: signoff's sdc
check compares each port's constraint with the budget that signoff/fdb_central.toml declares, and
that file still said 576 ps::

  FAIL  sdc          18 of 20 items passed, 799 s
        fail output_delay/func: upd_west_o[0], upd_west_o[100], upd_west_o[101] and 121 more: [-0.06, 0.566] ns against the mean clock arrival at SS (min at most -0.06, max at least 0.576)
        fail output_delay/shift: (the same)
  SIGNOFF FAIL fdb_central (not signed off): 26 passed; failed: sdc; ...

With the budget corrected (7c8d45a), the same command ran again on the same build, with three
threads, into the same folder (build/signoff/fdb_central), where the top's levels check reads it::

  SIGNOFF PASS fdb_central: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

======================== ===================== =====================
Figure (sign-off)        fdb_replica           fdb_central
======================== ===================== =====================
setup, func SS           +4.7 ps               +5.2 ps
hold, func FF            +8.0 ps               +6.6 ps
cell area                3,192.3 um2           4,499.6 um2
placed cells             18,438                31,921
IR drop (1%)             0.968%                0.450%
clock slew at TT         31.3 ps               18.2 ps
port skew at SS          37.5 ps               13.0 ps
clock latency at SS      217.8 ps              235.7 ps
power                    81.8 mW               84.6 mW
coverage, lines/branches 100%, 100%            96.8%, 97.8%
mutants, all/control     93.3%, 100%           96.7%, 90%
sign-off run time        29 min                33 min (make's run), 38 min (rerun, 3 threads)
======================== ===================== =====================

scripts/check_targets.tcl::

  fdb_replica hold_buffers 9.43 % of standard-cell area, limit < 10 %, PASS (2992 cells, 305.3 of 3236.2 um2; taps counted, fill and decap excluded)
  fdb_replica slvt_cells 8.78 % of cells, limit <= 28 %, PASS (1618 of 18438; taps, fill and decap excluded)
  fdb_central hold_buffers 3.27 % of standard-cell area, limit < 10 %, PASS (1467 cells, 149.7 of 4575.4 um2; taps counted, fill and decap excluded)
  fdb_central slvt_cells 6.82 % of cells, limit <= 28 %, PASS (2177 of 31921; taps, fill and decap excluded)

The routed layouts are runs/fdb_central_routed_7c8d45a.png and runs/fdb_replica_routed_7c8d45a.png
(flow/gds_picture.py, M4 to M6 shown). The replica's DEF is byte for byte the one of ae4f8f5 (the
same md5 sum); its GDS differs only in what the writer stamps into it.

Top: build
----------

The top's build began at 22:07. Placement, the tree and global routing took 16 minutes:

- place_stations.tcl gave lk_hold's port register its own OR gate beside it::

    place_stations: lk_hold$_DFF_P_ gets its own data gate lk_hold$_DFF_P__data_gate (OR2x2_ASAP7_75t_SL, was _4456_ with 1 other loads), 0.0 um from it

- the tree's repair gave 561 scan links within one leaf net the 15 ps hold margin; the top then has
  1,707 hold cells (2,051 at ae4f8f5);
- repair on the first global route ended at +26.6 ps of setup and +3.1 ps of hold, and the final
  global route had no overflow (10.9% of the resources used).

The detailed route ended with no marker after ten iterations (6,257, 857, 560, 24, 10, 5, 5, 1, 1,
0) in 51.9 minutes on 14 threads; the route ECO stage had nothing to do.

The timing ECO stage read the routed top much worse than the global route had::

  timing_eco: before: worst setup -103.4 ps, worst hold -7.8 ps, 52 endpoints under 5.0 ps of setup, 1 under 0.0 ps of hold
  timing_eco: after: worst setup -32.5 ps, worst hold -4.2 ps, 31 endpoints under 5.0 ps of setup, 1 under 0.0 ps of hold, 91 cells swapped

The ECO's one hold endpoint is half_west_q's D pin behind the half strap's input port (-4.2 ps,
nothing left to swap after two swaps), a port path that the ECO times against its own shift of the
port's clock reference; sign-off read hold met there and at every corner (+3.1 ps at FF). The remaining setup misses are all of one kind, rep1's
register bus response station into the register bus master's response register (below). The routed
top is runs/fdb_top_routed_7c8d45a.png (flow/gds_picture.py, M4 to M7 shown).

Top: one-corner reading before sign-off
---------------------------------------

When the final database appeared, OpenSTA (one mode and corner a session, the partitions by their
Liberty views, the flow's SPEF) found 30 setup endpoints under 0 at SS in functional mode (worst
-32.5 ps), none at TT or FF or in shift, no hold miss, and five to three wire buffers over the slew
limit. The rows that signoff/pending held at the start of the top's sign-off run had the same
names, so the make's run read OPEN. Their text was brought up to this build's figures afterwards.

The top's sign-off
------------------

Every check line of the make's run (build/signoff/signoff_fdb_top.log, 32 minutes on 14 threads;
notes left out)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 27 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  structure    6 of 6 items passed, 30 s
  PASS  design       14 of 14 items passed, 39 s
  PASS  equiv        6 of 6 items passed, 43 s
  PASS  parasitics   3 of 3 items passed, 46 s
  OPEN  slack        35 of 36 items passed, 47 s
        fail setup/func/SS: -0.032502 ns (at least 0), g_bus[1].u_response.control_q$_SDFF_PN0_/QN to u_reg_master.rsp_data_o[26]$_DFFE_PP_/D; 30 of 4695 endpoints miss, by 0.5924 ns in all [open: ...]
  OPEN  electrical   7 of 13 items passed, 47 s
        fail slew/func/SS: 6 pins over; worst wire882/A 0.4139 ns (at most 0.32), wire1088/A 0.3978 ns (at most 0.32) [open: ...]
        fail slew/func/TT: 4 pins over; worst wire882/A 0.3992 ns (at most 0.32), wire1088/A 0.3841 ns (at most 0.32) [open: ...]
        fail slew/func/FF: 3 pins over; worst wire882/A 0.3929 ns (at most 0.32), wire1088/A 0.3786 ns (at most 0.32) [open: ...]
        (and the same three in shift)
  PASS  crossings    9 of 9 items passed, 48 s
  PASS  corners      11 of 11 items passed, 51 s
  PASS  grid         7 of 7 items passed, 79 s
  PASS  clocks       16 of 16 items passed, 116 s
  PASS  constrained  19 of 19 items passed, 116 s
  PASS  exceptions   3 of 3 items passed, 116 s
  PASS  sdc          21 of 21 items passed, 124 s
  PASS  bench        16 of 16 items passed, 131 s
  PASS  power        4 of 4 items passed, 302 s
  PASS  macros       11 of 11 items passed, 305 s
  PASS  coverage     3 of 3 items passed, 306 s
  PASS  gatesim      24 of 24 items passed, 313 s
  PASS  routing      6 of 6 items passed, 350 s
  OPEN  ir           0 of 2 items passed, 750 s
        fail drop/VDD: 3.941 % (at most 2), 27.6 mV at u_rep0 (87.384, 218.637) [open: tool: ...]
        fail drop/VSS: 3.9731 % (at most 2), 27.8 mV at u_rep2 (345.768, 218.253) [open: tool: ...]
  PASS  mutants      2 of 2 items passed, 750 s
  PASS  rtl          7 of 7 items passed, 786 s
  PASS  lvs          7 of 7 items passed, 1049 s
  PASS  drc          3 of 3 items passed, 1944 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN fdb_top (not signed off): 25 passed; open: ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Top figures: setup -32.5 ps at SS, +125.1 ps at TT, +171.9 ps at FF; hold +3.1 ps at FF, +11.8 at
TT, +21.4 at SS; clock slew at TT 50.8 ps; port skew 21.9 ps; 10,438 placed cells and 1,588.9 um2
of cell area; coverage 97.6% of lines and 98.4% of branches; mutants 100%. The levels check now
passes: both partitions' reports say PASS.

What is left at the top, and why
--------------------------------

Setup, 30 endpoints at SS (worst -32.5 ps). The path (OpenSTA on the routed top, SS)::

  g_bus[1].u_response.control_q  clock 461.3 ps, at (102.6, 144.7) um, west middle channel
  four wire buffers east along y = 146 um to the channel west of the strip (172.0, 146.6)
  channel_near_166 (171.0, 7.0)    119.7 ps   riser of 139 um to the south channel
  channel_far_166  (266.3, 6.5)     60.5 ps   95 um along the south channel
  wire2379         (259.5, 149.6)  142.4 ps   riser of 143 um east of the strip
  five gates of the master's response multiplexer, then u_reg_master.rsp_data_o[26] D
  data 711 ps; the master's clock 377.5 ps, 84 ps before the station's

The station's clock follows rep1's mean insertion (the station trees' rule), and the register bus
master's registers hang on the top's plain tree, 84 ps earlier; the crossing by the south channel
costs two risers of about 140 um. Repair on the first global route read these paths at +26.6 ps or
better, the routed wires -103.4 ps: the long channel pieces are slower on their routed layers than
on the global route's estimate (at ae4f8f5 the same stage read +28.6 ps against -65.3 ps routed).
The timing ECO's threshold-voltage swaps gained 71 ps and found nothing more to swap. The cause to
fix is the master's clock (give it a station tree at the partitions' insertion, or take the
response into a station clocked like the master) and the estimate of the channel risers.

Slew, six pins at SS (worst 0.414 ns against 0.32). Four of them (wire882, wire1088, wire789,
wire658) are the far ends of nets that repair drew straight along rep2's north edge, each driven by
a BUFx12f 153 um away. The full-outline obstructions (0e6c57d) now keep them out of rep2, so the
router takes them through the north channel on M4 (net880: 153 um along y = 285.3 um, then 19 um
down M3 to the buffer), which is as long and more resistive than the estimate: at ae4f8f5 they ran
in the strip under rep2's edge at 0.372 ns. The other two (wire2405, wire2362) are the ends of
channel risers of about 139 um east of the strip. Repair's estimate does not see the route these
nets must take; a repeater halfway along each (or repair on routed parasitics) is the fix.

IR by sign-off: the same 3.941% and 3.973% as at ae4f8f5, which the 'tool:' rows explain. The
same command was also run again, --only ir, on the ae4f8f5 build with signoff 1.6d before this
build, and gave the same figures.

Project scripts
---------------

::

  func_ss   FAIL   setup -32.5 ps (30), hold 21.4 ps (0), crossing setup 59.4 ps (0), hold 67.5 ps (0)
  func_ff   PASS   setup 180.7 ps (0), hold 3.1 ps (0), crossing setup 180.7 ps (0), hold 28.1 ps (0)
  shift_ss  PASS   setup 430.9 ps (0), hold 21.4 ps (0), crossing setup 2822.5 ps (0), hold 67.5 ps (0)
  shift_ff  PASS   setup 595.1 ps (0), hold 3.1 ps (0), crossing setup 2884.0 ps (0), hold 28.1 ps (0)

Flat timing fails on the same 30 top paths as the top's own setup; every link across the
partitions meets (+59.4 ps, +38.0 at ae4f8f5), and the half strap's path of ae4f8f5 (-0.1 ps)
meets.

scripts/clock_report.tcl, SS and FF::

  tap_spread_ps = 14.2 (SS), 4.2 (FF)          limit 20   (50.6 and 38.7 at ae4f8f5)
  clk_skew_ps = 90.3 (SS), 64.4 (FF)           limit 100  (115.5 at SS at ae4f8f5)
  partition_mean_mismatch_ps = 10.8, 8.6       limit 15   (43.1 and 37.1)
  clk_insertion_max_ps = 500.8                 limit 595
  station_offset_ps = 26.2 (SS), 23.1 (FF)     limit 20   (the engine's stations; rep0's 20.3 at SS)
  failed = station_offset

The taps came within 14.2 ps because the router put both H-tree mouth nets on M5 this time
(142.0 and 135.7 um); at ae4f8f5 it put the east one on M7 and the west one on M5. No clock change
was made for it, so the balance rests on a layer choice that the flow does not fix.

scripts/check_targets.tcl at the top::

  fdb_top hold_buffers 9.40 % of standard-cell area, limit < 10 %, PASS (1707 cells, 174.2 of 1854.2 um2; taps counted, fill and decap excluded)
  fdb_top slvt_cells 9.25 % of cells, limit <= 28 %, PASS (965 of 10438; taps, fill and decap excluded)

scripts/ir_sum.py with the stand-in (make's own run)::

  VDD ir_top_standin 1.173 %, limit 2 %, PASS (scripts/ir_top.tcl, worst at load_slew1036)
  VDD ir_end_to_end 1.927 % at u_rep3, limit 3 %, PASS (top 1.173 % the stand-in's worst, fdb_replica 0.754 %)
  VSS ir_top_standin 0.829 %, limit 2 %, PASS (scripts/ir_top.tcl, worst at PHY_EDGE_ROW_612_3_Right_7662)
  VSS ir_end_to_end 1.797 % at u_rep3, limit 3 %, PASS (top 0.829 % the stand-in's worst, fdb_replica 0.968 %)

ir_sinks, scan_links (with their seen-to-fail runs) and the targets passed, and the scan-shift
simulation of the final netlists passed at every level::

  SCAN_SHIFT PASS shifts 1002 checks 128076 mismatches 0     (fdb_replica)
  SCAN_SHIFT PASS shifts 1174 checks 150780 mismatches 0     (fdb_central)
  SCAN_SHIFT PASS shifts 5054 checks 728826 mismatches 0     (fdb_top, six chains through all partitions)

The make ended at 00:31 (3 hours 49 minutes) with "13 passed, 3 failed": the engine's first
sign-off run (its configuration's budget, above), flat timing and the clock report.

signoff/pending after this run: the top's setup and six slew rows and the two 'tool:' IR rows
(sign-off), flat_setup and clock_tree (scripts). The hold_buffers_top row went.
