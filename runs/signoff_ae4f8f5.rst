make signoff at ae4f8f5
=======================

``make signoff NUM_CORES=14`` ran in a clean clone of 4d1121e with an empty build folder, started
at 15:45. The clone was brought to ae4f8f5 before any stage that the commits between touch had
run: 92559ff, 272ecfa and ae4f8f5 change only the top's route ECO stage, and 22cbfd2 and f955cd7 the
timing ECO stage (flow/common/timing_eco.tcl, flow/fdb_top/pre_fill.tcl), which the partitions ran
at about 16:50 and the top at 18:14. The commits after ae4f8f5 (4b431af, ba6280d, aafe927 and the
records) change only signoff/pending and the records. Against 2856e84 the build changes these
inputs:

- the engine's RTL for review rows R8 and R9 (runs/review_r8_r9.rst);
- the top has no routing keep-out round the partitions (5dbf458);
- the top's route ECO puts a routing obstruction over each marker between a top wire and a
  partition's edge for its round, and runs one round (92559ff, 272ecfa);
- the timing ECO stage runs at the top too, before its fillers, shifts port paths per port, and
  swaps hold misses to a slower flavour (22cbfd2, f955cd7; runs/fdb_timing_eco_vt.rst).

Verdicts
--------

::

  SIGNOFF PASS fdb_replica: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN fdb_central (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN fdb_top (not signed off): 24 passed; open: ir, slack, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The make's own runs of the engine and of the top said FAIL, for rows of signoff/pending that did
not match what failed; both were run again, unchanged layouts, with the rows corrected (below).

Partitions
----------

Both partitions built side by side on seven threads each; both detailed routes ended with no
marker (the engine's after four iterations, the replica's after seven). The whole partition build
took 92 minutes to the views, and the replica came out the same as at 2856e84 figure for figure.

The engine with R8 and R9 has 28,440 cells after synthesis (27,885 at 2856e84) and 32,009 placed.
The timing ECO stage found one endpoint under 0 and nothing to swap on it::

  timing_eco: setup upd_west_o[32] at -1.3 ps, nothing left to swap
  timing_eco: before: worst setup -1.3 ps, worst hold 9.2 ps, 1 endpoints under 0.0 ps of setup, 0 under 0.0 ps of hold

Its path is the port register (QN), a BUFx10 that repair put in, an inverter, a BUFx12f and the
port buffer, every cell already SLVT; the output budget leaves 224 ps inside the engine. A reading
of the routed engine in OpenSTA, one corner a session, found that endpoint alone at SS and nothing
at TT, FF or in shift, and a row for it went into signoff/pending before the partitions' sign-off
runs began. That row named the item setup/func/SS, while sign-off names a path into an output
port output_setup/func/SS, so the make's run said::

  FAIL  slack        35 of 37 items passed, 472 s
        fail output_setup/func/SS: -0.001271 ns (at least 0), upd_west_o[32]$_DFF_P_/QN to upd_west_o[32]; 1 of 291 endpoints miss, by 0.001271 ns in all
        fail pending/setup/func/SS: nothing fails under the pending row fdb_central:slack:setup/func/SS: remove the row
  SIGNOFF FAIL fdb_central (not signed off): 26 passed; failed: slack; ...

With the row renamed (ba6280d), the same command on the same build, into the same folder, with
three threads::

  OPEN  slack        fail output_setup/func/SS: -0.001271 ns ... [open: -1.3 ps, upd_west_o[32] at SS ...]
  SIGNOFF OPEN fdb_central (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Before the make's sign-off runs, the engine's bench, coverage, mutant and RTL checks ran alone
(``--only bench,coverage,mutants,rtl``, PARTIAL by design) to see whether R8 and R9 had moved them:
all four passed, with the three survivors that runs/fdb_central_mutants.rst already lists (the two
constant counter bits, and the kind of a delete that rewrites a bad entry).

======================== ===================== =====================
Figure (sign-off)        fdb_replica           fdb_central
======================== ===================== =====================
setup, func SS           +4.7 ps               -1.3 ps (output)
hold, func FF            +8.0 ps               +9.2 ps
cell area                3,192.3 um2           4,512.3 um2
placed cells             18,438                32,009
IR drop (1%)             0.968%                0.459%
clock slew at TT         31.3 ps               18.8 ps
port skew at SS          37.5 ps               17.7 ps
clock latency at SS      217.8 ps              236.3 ps
power                    81.8 mW               84.7 mW
coverage, lines/branches 100%, 100%            96.8%, 97.8%
mutants, all/control     93.3%, 100%           96.7%, 90%
sign-off run time        25 min (4 threads)    29 min (4 threads)
======================== ===================== =====================

scripts/check_targets.tcl::

  fdb_replica hold_buffers 9.43 % of standard-cell area, limit < 10 %, PASS (2992 cells, 305.3 of 3236.2 um2; taps counted, fill and decap excluded)
  fdb_replica slvt_cells 8.78 % of cells, limit <= 28 %, PASS (1618 of 18438; taps, fill and decap excluded)
  fdb_central hold_buffers 3.35 % of standard-cell area, limit < 10 %, PASS (1507 cells, 153.8 of 4588.0 um2; taps counted, fill and decap excluded)
  fdb_central slvt_cells 6.98 % of cells, limit <= 28 %, PASS (2233 of 32009; taps, fill and decap excluded)

The routed layouts are in runs/fdb_central_routed_ae4f8f5.png and
runs/fdb_replica_routed_ae4f8f5.png (flow/gds_picture.py, M4 to M6 shown, every other layer
hidden); the replica's is the layout of a644a68.

Top: build
----------

The top's build began at 17:17 once the partitions' views were written, beside the partitions'
sign-off runs (four threads each). Placement, the tree and global routing took 26 minutes. Every
station tree lay within 14.8 ps of its partition's target at SS on estimated wires. Repair on the
first global route ended at +28.6 ps of setup and -0.5 ps of hold, and the final global route had
no overflow (10.6% of the resources used, M3 the fullest at 13.9%).

The detailed route ended with no marker after its eighth iteration, in 49.5 minutes on 14
threads, so the route ECO stage had nothing to do::

  [INFO DRT-0199]   Number of violations = 5924.    (iteration 0, 10 min)
  [INFO DRT-0199]   Number of violations = 895.
  [INFO DRT-0199]   Number of violations = 716.
  [INFO DRT-0199]   Number of violations = 41.
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 0.
  route_eco: round 1, 0 markers before it

So the M4 marker of a644a68 at rep2's west edge did not come back, and the obstruction step of the
route ECO was not exercised on a real marker.

The timing ECO stage (flow/fdb_top/pre_fill.tcl) then read the routed top with the test pins held
as sign-off holds them, and swapped 32 cells in 7 minutes::

  timing_eco: before: worst setup -65.3 ps, worst hold -4.7 ps, 50 endpoints under 0.0 ps of setup, 1 under 0.0 ps of hold
  timing_eco: setup lk_hold$_DFF_P_/D at -4.6 ps, nothing left to swap
  timing_eco: hold g_pipe[0].u_key_west.control_q$_SDFF_PN0_/D at -0.0 ps, nothing left to swap
  timing_eco: after: worst setup -4.6 ps, worst hold -0.0 ps, 1 endpoints under 0.0 ps of setup, 1 under 0.0 ps of hold, 32 cells swapped

Seventeen of the swaps are hold cells (HB4xp67, R to SL) on the register bus request stations'
inputs, worth +57 to +72 ps each: repair had put them in with its 25 ps hold margin on estimated
wires, and on the routed wires they cost setup. The others are four OA22x2 and two BUFx16f on the
register bus response, two BUFx12f on lk_hold's wire, four station registers L to SL, and, for
hold, one register L to R and one buffer L to R.

The routed top is in runs/fdb_top_routed_ae4f8f5.png (flow/gds_picture.py, M4 to M7 shown).

Top: one-corner reading before sign-off
---------------------------------------

When the top's final database appeared, a reading in OpenSTA (one mode and corner a session, the
partitions by their Liberty views, the flow's SPEF) found setup -4.6 ps at lk_hold at SS and
nothing else under 0 in either mode at SS, TT and FF (hold +3.6 ps at FF, +12.6 at TT, +23.0 at
SS), and the four wire buffers over the slew limit below. Sign-off read the same.

The top's sign-off
------------------

The make's run of the top read signoff/pending as it stood when the run began, with the rows of
release 1.0, and said::

  FAIL  slack        35 of 40 items passed: hold rows with nothing under them (TT and FF, both modes)
  FAIL  clocks       16 of 17 items passed: the port-skew row with nothing under it
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.941 % (at most 2), 27.6 mV at u_rep0 (87.384, 218.637)
        fail drop/VSS: 3.9731 % (at most 2), 27.8 mV at u_rep2 (345.768, 218.253)
  OPEN  electrical   7 of 13 items passed (slew, six items, rows of release 1.0)
  OPEN  levels       1 of 2 items passed
        fail fdb_central: .../build/signoff/fdb_central/report.json says OPEN [open: listed at the block's level]
  PASS  drc          3 of 3 items passed, 1958 s
  PASS  lvs          7 of 7 items passed, 1087 s
  SIGNOFF FAIL fdb_top (not signed off): 23 passed; failed: ir, slack, clocks; open: electrical, levels; ...

Every other check passed: placement, size, structure, equiv, design, parasitics, crossings,
corners, grid, constrained, exceptions, sdc, bench, power, gatesim, macros, coverage, routing,
mutants, rtl, goals. This is the first build of the top that sign-off has judged whole: at release
1.0 the name clash kept seven checks from running.

The rows were then written from this run (aafe927): the hold and port-skew rows went, the setup
and slew rows took this build's figures, and the top's IR got two 'tool:' rows (below). The same
command ran again on the same build, with twelve threads, into build/signoff_rerun/fdb_top:

::

  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 4 pins over; worst wire891/A 0.3716 ns (at most 0.32), wire1090/A 0.3695 ns (at most 0.32) [open: ...]
        (and slew/func/TT, func/FF, shift/SS, shift/TT, shift/FF, each under its row)
  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.004578 ns (at least 0), u_central/slot_o to lk_hold$_DFF_P_/D; 1 of 4695 endpoints miss [open: ...]
  PASS  clocks       16 of 16 items passed
  OPEN  ir           0 of 2 items passed, 781 s
        fail drop/VDD: 3.941 % (at most 2), 27.6 mV at u_rep0 (87.384, 218.637) [open: tool: ...]
        fail drop/VSS: 3.9731 % (at most 2), 27.8 mV at u_rep2 (345.768, 218.253) [open: tool: ...]
  PASS  drc          3 of 3 items passed, 2022 s
  OPEN  levels       1 of 2 items passed
        fail fdb_central: build/signoff/fdb_central/report.json says OPEN [open: listed at the block's level]
  SIGNOFF OPEN fdb_top (not signed off): 24 passed; open: ir, slack, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The run took 38 minutes on twelve threads. The 'tool:' rows' text named the east replicas' sink at
x = 344.952 um, the figure of make signoff at bcf1c36; on this build it is 345.768 um, and the
committed rows now say so (the verdict reads only the rows' names).

Every check line of that run (build/signoff_rerun/fdb_top.log, notes left out)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 26 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  structure    6 of 6 items passed, 31 s
  PASS  design       14 of 14 items passed, 35 s
  PASS  equiv        6 of 6 items passed, 47 s
  PASS  parasitics   3 of 3 items passed, 49 s
  OPEN  electrical   7 of 13 items passed, 50 s
  PASS  crossings    9 of 9 items passed, 51 s
  OPEN  slack        35 of 36 items passed, 51 s
  PASS  corners      11 of 11 items passed, 58 s
  PASS  grid         7 of 7 items passed, 80 s
  PASS  exceptions   3 of 3 items passed, 130 s
  PASS  clocks       16 of 16 items passed, 130 s
  PASS  constrained  19 of 19 items passed, 130 s
  PASS  sdc          21 of 21 items passed, 133 s
  PASS  bench        16 of 16 items passed, 200 s
  PASS  macros       11 of 11 items passed, 206 s
  PASS  coverage     3 of 3 items passed, 336 s
  PASS  gatesim      24 of 24 items passed, 349 s
  PASS  power        4 of 4 items passed, 350 s
  PASS  routing      6 of 6 items passed, 421 s
  PASS  rtl          7 of 7 items passed, 688 s
  OPEN  ir           0 of 2 items passed, 781 s
  PASS  mutants      2 of 2 items passed, 838 s
  PASS  lvs          7 of 7 items passed, 1086 s
  PASS  drc          3 of 3 items passed, 2022 s
  OPEN  levels       1 of 2 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared

=========================== ===================== =========================================
Figure (sign-off, top)      value                 note
=========================== ===================== =========================================
setup, func SS              -4.6 ps               u_central/slot_o to lk_hold, 1 endpoint
setup, func TT / FF         +136.8 / +162.3 ps
hold, func FF / TT / SS     +3.6 / +12.6 / +23.0 ps
data slew                   0.3716 ns at SS       4 pins over 0.32 ns at SS, 3 at TT, 2 at FF
clock slew at TT            49.0 ps               limit 60 ps
port skew                   37.6 ps               limit 40 ps
clock skew (own registers)  85.9 ps
clock latency at SS         396.2 ps
IR drop, VDD / VSS          3.941 / 3.973%        'tool:' rows; stand-in 1.214 / 0.930%
power                       424.2 mW              411.8 mW of it in the partitions
placed cells                10,773                cell area 1,623.7 um2
die area                    128,641 um2           goal at most 130,000 um2
router markers, DRC         0, 0
=========================== ===================== =========================================

The top's IR: 'tool:' rows
--------------------------

scripts/ir_sinks.py read this run's current files against the top's V6 vias (make -f
scripts/timing.mk ir-sinks, in make signoff; it passed, and its bad-input case was refused)::

  partition rail vias pins      via x, top via x, in part.  pitch x, y       sink (x, y) farthest heaviest M6  total
  u_rep0    VDD   336   24   19.44-159.84     7.44-147.84  10.80, 5.40   (87.38, 280.74)    72.46        3.69  116.8
  u_rep2    VSS   336   24  273.24-413.64     2.86-143.26  10.80, 5.40  (345.77, 280.35)    72.53        3.47  116.8
  u_rep0 VDD (R0): via y 156.54 to 280.74 (1.98 to 126.18 in the partition), sinks of 24 pins at x 87.384 (middle 87.384), 118.1 mA down the vias

As on make signoff at bcf1c36 (runs/fdb_top_routed.rst), the top's grid reaches every partition
pin along its whole length at a 10.8 um pitch, while the command draws each pin's whole share of
the partition's current from one node at the partition's middle x, where no via stands. The
current of a replica pin then runs up to 72.5 um along one 0.288 um M6 wire, and its drop is
counted into the top's figure, although inside the partition the pin is fed all along by the
partition's own grid, which the partition's own run measures (0.968% at the replica). The worst
drops that the command gives lie at those sink nodes (87.384 um in rep0, 345.768 um in rep2). These
are the 'tool:' rows fdb_top:ir:drop/VDD and drop/VSS. scripts/ir_top.tcl, which feeds the grid
from the bumps and draws each partition's current at its pins, stands in and passes::

  VDD: worst_drop_pct = 1.214 worst_at = wire973 verdict = PASS
  VSS: worst_drop_pct = 0.930 worst_at = wire1866 verdict = PASS

In the make's run scripts/ir_sum.py added the command's top figure to the partitions' and failed
(4.695% and 4.941% against 3%). It now takes the top's share from the stand-in's logs when given
``--top-standin`` (and prints the command's figure as not judged), and make signoff gives it
build/ir_top. Run so by hand on this build's outputs after the change::

  VDD ir_top 3.941 %, not judged: the sign-off run's top figure is a 'tool:' item (27.6 mV at u_rep0 (87.384, 218.637))
  VDD ir_top_standin 1.214 %, limit 2 %, PASS (scripts/ir_top.tcl, worst at wire973)
  VDD ir_partition fdb_replica 0.754 %, limit 1 %, PASS (5.28 mV at fdb_sram_clkbuf_9 (130.572, 41.31))
  VDD ir_end_to_end 1.968 % at u_rep3, limit 3 %, PASS (top 1.214 % the stand-in's worst, fdb_replica 0.754 %)
  VSS ir_top_standin 0.930 %, limit 2 %, PASS (scripts/ir_top.tcl, worst at wire1866)
  VSS ir_partition fdb_replica 0.968 %, limit 1 %, PASS (6.78 mV at fdb_sram_clkbuf_10 (107.838, 129.06))
  VSS ir_end_to_end 1.898 % at u_rep3, limit 3 %, PASS (top 0.930 % the stand-in's worst, fdb_replica 0.968 %)

The stand-in's worst lies anywhere on the top's grid, so the sum with it is an upper bound, not the
drop at one partition. tests/targets (make -C tests/targets ir) holds the option to a passing
stand-in of 1.2%, a failing one of 2.5%, and a missing log, which it refuses.

The project's own checks
------------------------

make signoff ran them after the top's sign-off run (build/signoff/summary.txt)::

  PASS signoff_fdb_replica (1520 s)
  FAIL signoff_fdb_central (1764 s)        the misnamed row; OPEN when run again
  PASS top_views (5004 s)
  FAIL signoff_fdb_top (1963 s)            release 1.0's rows; OPEN when run again
  FAIL flat_timing (129 s)
  FAIL clock_report (91 s)
  PASS targets_fdb_replica (1 s)
  PASS targets_fdb_central (2 s)
  FAIL targets_fdb_top (2 s)
  PASS ir_top (179 s)
  PASS ir_top_fails (83 s)
  PASS ir_sinks (16 s)
  PASS ir_sinks_fails (1 s)
  FAIL ir_sum (0 s)                        the command's top figure; see above
  PASS scan_links (3 s)
  PASS scan_shift (359 s)
  10 passed, 5 failed

The last line counts five failures over six FAIL lines: the partitions' runs go in the
background, and their failures were lost to the count (the make still ended in an error, as
other checks failed). make signoff now counts the summary's lines (e7b54aa).

Flat timing (scripts/flat_timing.tcl, the partitions' and the top's netlists and SPEF together)::

  func_ss   FAIL   setup -0.1 ps (1), hold 23.0 ps (0), crossing setup 38.0 ps (0), hold 91.4 ps (0)
  func_ff   PASS   setup 177.9 ps (0), hold 3.6 ps (0), crossing setup 177.9 ps (0), hold 35.6 ps (0)
  shift_ss  PASS   setup 418.6 ps (0), hold 23.0 ps (0), crossing setup 2820.5 ps (0), hold 91.4 ps (0)
  shift_ff  PASS   setup 597.0 ps (0), hold 3.6 ps (0), crossing setup 2882.3 ps (0), hold 35.6 ps (0)

The one path under 0 runs from half_west_q to u_reg_master.local_data_q[1], two top registers; on
release 1.0 flat setup was -179.1 ps on a renamed copy, and the learn links and the update bus,
which the budgets were derived for, now meet with +38.0 ps at the worst link (the register bus
request into rep1). Every driver had parasitics (unannotated_drivers = 0).

Clock report (scripts/clock_report.tcl)::

  SS: tap spread 50.6 ps, clk skew 115.5 ps, insertion max 503.5 ps, partitions' means 43.1 ps apart,
      stations up to 33.1 ps off (engine), ring_clk skew 35.8 ps
      failed = tap_spread,clk_skew,partition_mean_mismatch,station_offset
  FF: tap spread 38.7 ps, clk skew 84.5 ps, partitions' means 37.1 ps apart, stations up to 23.8 ps
      failed = tap_spread,partition_mean_mismatch,station_offset

scripts/check_targets.tcl at the top::

  fdb_top hold_buffers 11.08 % of standard-cell area, limit < 10 %, FAIL (2051 cells, 209.3 of 1889.0 um2; taps counted, fill and decap excluded)
  fdb_top slvt_cells 8.90 % of cells, limit <= 28 %, PASS (959 of 10773; taps, fill and decap excluded)

Scan shift (tests/scan_shift) on the final netlists, all three levels::

  fdb_central: 4565 scan flops on chains 0: 1141, 1: 1141, 2: 1141, 3: 1142; 1174 shifts, seed 1
  SCAN_SHIFT PASS shifts 1174 checks 150780 mismatches 0
  fdb_top: 21828 scan flops on chains 0: 5017, 1: 5017, 2: 5017, 3: 5022, 4: 1514, 5: 241; 5054 shifts, seed 1
  SCAN_SHIFT PASS shifts 5054 checks 728826 mismatches 0

This is the first build on which the top's scan shift simulation ran (release 1.0 could not build
it). The scan-link proof (tests/scan_links) passed on the final netlists.

Open, with causes
-----------------

- lk_hold setup -4.6 ps at SS (top): the engine's slot output leaves 457.5 ps after the engine's
  clock pin in its Liberty view and crosses the die to lk_hold's register at the west edge through
  an OR gate and six buffers, all SLVT; launch at the engine's clock pin at 216.2 ps, capture at
  398 ps. Threshold-voltage swaps are used up; the path needs a slot output register nearer the
  engine's west pins, or a sized buffer chain with the nets routed again.
- Data slew at four pins (top): four buffer-to-buffer nets, each driven by a BUFx12f, run 153 um
  along M4 at y = 284.6 um (layers from the routed DEF), 45 to 51 fF each. That is inside rep2's
  outline (y 154.5 to 285.0): write_abstract_lef bloats each layer's obstruction only to the
  bounding box of the partition's shapes, which ends 0.72 um under the replica's north edge (and
  1.06 um under the engine's), and the top's router used that strip as a channel where no
  repeater can stand. A stronger driver does not mend it: in OpenSTA on this build, swapping the
  four drivers to BUFx12f SLVT, BUFx16f SLVT or BUFx24 SLVT leaves the worst pin at 0.359, 0.353 and
  0.348 ns (the wire's own RC). flow/common/abstract.tcl now takes each obstruction to the whole
  outline (tried on this build's two LEFs, read back by OpenROAD, and refused on a RECT that is not
  the outline); the next build routes these nets through the north channel, where repair can
  buffer them.
- Engine upd_west_o[32] setup -1.3 ps at SS: every cell of the path is SLVT; the fix is in the
  placement of its port register and buffers, or sizing with the nets routed again.
- H-tree taps 50.6 ps apart at SS against 20 (clock report), with the partitions' means 43.1 ps
  apart against 15: the clock pins read (OpenSTA on the flow's SPEF, SS) rep0 246.2 ps, rep1 242.5,
  engine 216.2, rep3 213.5 and rep2 194.8 ps. Two causes add up. The west branch's routed wire
  from htree_mouth_west to htree_west takes 82.4 ps against the east's 56.1 ps, although the
  branches were balanced on estimated wires: the router put the west mouth net's 142.0 um on M5
  and the east one's 142.6 um on M7 (layer lengths from the routed DEF), and the tree's estimate
  takes every clock wire as M5. And the step that delays a partition whose registers
  run more than 12 ps early (flow/fdb_top/post_cts.tcl) put one BUFx12f, about 25 to 29 ps, in
  front of rep0, rep1 and rep3 and none in front of rep2, which was 11.7 ps early: on estimated
  wires the partitions then spread over 22.4 ps (rep2 418.4 to rep0 440.8 ps with insertion),
  already over the 20 ps that the tap spread allows. The H-tree's trunk nets need one layer pair
  of their own (routed before the rest, or held to M6 and M7), and a delay step finer than one
  H-tree buffer.
- Hold cells 11.08% of the top's cell area against 10%: repair's 25 ps hold margin on estimated
  wires; the timing ECO stage now mends hold after routing, so the margin can come down.
- Flat setup -0.1 ps at SS, half_west_q to u_reg_master.local_data_q[1]: both are top registers,
  which the top's own sign-off times within the period; the flat reading, with the flow's SPEF,
  differs from sign-off's own extraction by that much.
