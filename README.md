# Tomball-FDB

Tomball-FDB is one slice of a switch ASIC's MAC address table. It serves the four pipes of one half
of a 3.2 Tb/s switch: each pipe has its own lookup replica (`fdb_replica`, placed four times), and a
central engine (`fdb_central`) keeps the master copy, learns new entries and broadcasts every change
to the replicas in a reserved update slot. A slice holds 256 buckets of eight ways plus 512 shared
overflow entries, in eleven SRAMs per partition (55 in all). The top (`fdb_top`) holds the key and
result stations, the register ring node and the ring-to-core crossing. The design is hierarchical in
ASAP7 at 1.25 GHz, RTL in SystemVerilog, layout with OpenROAD-flow-scripts and our own Tcl hooks.

![fdb_top floorplan: four replicas (grey) in two columns with their SRAMs (dark grey), the central engine in the strip between them, the pipeline stations (orange), the H-tree (green) and the top's other cells (blue) in the channels](runs/fdb_top_floorplan.png)

The picture is the top's third pass after clock tree synthesis (runs/fdb_top_routed.rst, Third pass
of the top). The routed top of make signoff at 7c8d45a, the latest build, is
runs/fdb_top_routed_7c8d45a.png, and that run's partitions runs/fdb_central_routed_7c8d45a.png and
runs/fdb_replica_routed_7c8d45a.png (the replica's layout is the same as at ae4f8f5). The clock tree of make signoff at
a712444 is runs/fdb_top_a712444_cts.png. The routed layouts of release 1.0 are in
runs/fdb_top_routed4.png, runs/fdb_replica_routed.png and runs/fdb_central_routed.png.

Two later builds, make signoff at 7daeb84 (runs/signoff_7daeb84.rst, placed top
runs/fdb_top_place_7daeb84.png) and make signoff at ec528b9 (runs/signoff_ec528b9.rst), signed off
both partitions again on the same layouts; neither has a sign-off reading of the top (Status). The
top of ec528b9 after its global route, with the H-tree held to M6 and M7, is
runs/fdb_top_grt_ec528b9.png.

The specification is doc/spec.rst, the ports and registers doc/interface.rst, the review table
doc/design_review.rst and the integration notes doc/integration.rst.

## Targets and measured results

Figures name their run record in runs/, which names the commit. Timing figures are sign-off's, at
SS (0.63 V, 100 C) and FF with extracted parasitics, 5% derates on cells and nets and 10% on the
SRAMs. The SRAMs have a typical-only model, so every timing figure is an estimate. Unless a row
names another run, its figure comes from `make signoff` in a clean clone at 7c8d45a (2026-12-27,
runs/signoff_7c8d45a.rst). The build before it is runs/signoff_ae4f8f5.rst; release 1.0 (00a18e2)
is in runs/release_1_0.rst.

| Target (Tomball-FDB requirements, Targets) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lookup rate per pipe | at least 1,190 M/s | 1,210.9 M/s | bench test=workload, sign-off at 7c8d45a |
| Key-to-result latency | at most 11 cycles, equal on all pipes | 9 cycles, spread 0 | bench, every run, sign-off at 7c8d45a |
| Setup, every mode, SS, fdb_replica | slack at least 0 | +4.7 ps | runs/signoff_7c8d45a.rst |
| Hold, every mode, FF, fdb_replica | slack at least 0 | +8.0 ps | runs/signoff_7c8d45a.rst |
| Setup, every mode, SS, fdb_central | slack at least 0 | +5.2 ps | runs/signoff_7c8d45a.rst |
| Hold, every mode, FF, fdb_central | slack at least 0 | +6.6 ps | runs/signoff_7c8d45a.rst |
| Setup and hold, fdb_top (sign-off, partition views) | slack at least 0 | setup -32.5 ps at SS (30 endpoints: rep1's register bus response station into the register bus master), +125.1 ps at TT, +171.9 ps at FF; hold +3.1 ps at FF | runs/signoff_7c8d45a.rst |
| Setup and hold, flat across both levels | slack at least 0 | setup -32.5 ps at SS (the same 30 top paths), met at FF and in shift; links across partitions +59.4 ps; hold +3.1 ps at FF, +21.4 ps at SS | scripts/flat_timing.tcl, runs/signoff_7c8d45a.rst |
| Top clock H-tree on M7, M6 only in the channels (requirements, Floorplan); update bus 0.096 um from it (specification, Clock tree) | every wire of the tree's 16 nets on M6 or M7 but the terminals' via stacks | guides of the global route: 16 nets, none off M6 and M7 (the flow's own route had put 80 of their guides on M1 to M5, the trunk on M4 and M5); routed top: not yet measured, and the 7c8d45a top had both mouth nets on M5 | scripts/htree_layers.tcl, runs/signoff_ec528b9.rst |
| scan_en in shift, every level (requirements: full scan, setup and hold in every mode) | every SE pin timed, slack at least 0 | replica 3,877 and engine 4,565 SE pins, none untimed; setup +4,166.4 ps or more, hold +26.0 ps or more (FF); top: not yet measured | scripts/scan_enable.tcl, runs/signoff_ec528b9.rst |
| H-tree tap arrival spread | at most 20 ps at SS and FF | 14.2 ps at SS, 4.2 ps at FF | scripts/clock_report.tcl, runs/signoff_7c8d45a.rst |
| Insertion delay, skew across the hierarchy | at most 595 ps, 100 ps | 500.8 and 90.3 ps at SS, 64.4 ps skew at FF | scripts/clock_report.tcl, runs/signoff_7c8d45a.rst |
| Partitions' mean insertion (architecture's clock plan) | within 15 ps | 10.8 ps apart at SS, 8.6 ps at FF | scripts/clock_report.tcl, runs/signoff_7c8d45a.rst |
| Station trees against their partition (architecture's clock plan) | within 20 ps | up to 26.2 ps at SS, 23.1 ps at FF (the engine's stations; rep0's 20.3 ps at SS) | scripts/clock_report.tcl, runs/signoff_7c8d45a.rst |
| Hold buffers | under 10% of standard-cell area | replica 9.43%, central 3.27%, top 9.40% | scripts/check_targets.tcl, runs/signoff_7c8d45a.rst |
| SLVT share | at most 28% of cells | replica 8.78%, central 6.82%, top 9.25% | scripts/check_targets.tcl, runs/signoff_7c8d45a.rst |
| Static IR drop per rail, end to end | at most 3% (2% top, 1% partition) | partitions 0.968% (replica) and 0.450% (central); top by sign-off 3.941% and 3.973% ('tool:', see Status), by the stand-in scripts/ir_top.tcl 1.173% and 0.829%; end to end with the stand-in 1.927% and 1.797% (scripts/ir_sum.py --top-standin in make signoff) | runs/signoff_7c8d45a.rst |
| Clock slew at TT | at most 60 ps | replica 31.3 ps, central 18.2 ps, top 50.8 ps | runs/signoff_7c8d45a.rst |
| Port skew (sign-off, registers on port paths) | within 40 ps of the mean | replica 37.5 ps, central 13.0 ps, top 21.9 ps | runs/signoff_7c8d45a.rst |
| Data slew and capacitance | Liberty's limits | partitions met; top: 6 pins over slew at SS (worst 0.414 ns against 0.32 ns), capacitance met | runs/signoff_7c8d45a.rst |
| DRC and LVS | clean | pass at every level | runs/signoff_7c8d45a.rst |
| Bench, gate-level simulation, equivalence, crossings | pass | pass at every level | runs/signoff_7c8d45a.rst |
| Coverage | 90% of lines and branches | replica 100 and 100%, central 96.8 and 97.8%, top 97.6 and 98.4% | runs/signoff_7c8d45a.rst |
| Mutants (sign-off bars 26 of 30, 14 of 20) | met | met at every level (replica 93.3%, central 96.7%, top 100%) | runs/signoff_7c8d45a.rst |
| Scan shift through every chain | passes | replica (1,002 shifts), engine (1,174) and the top's six chains (5,054 shifts) pass, no mismatch | tests/scan_shift, runs/signoff_7c8d45a.rst |
| Die area (goals) | top 130,000, replica 20,000, engine 22,700 um2 | 128,641, 19,675 and 22,568 um2 | runs/signoff_7c8d45a.rst |

Cell counts against the plan (taps, fill and decap not counted; sign-off's synth_cells and
placed_cells figures):

| Level | Planned | Synthesis, 7c8d45a | Routed, 7c8d45a | Routed, ae4f8f5 | Routed, release 1.0 |
| --- | --- | --- | --- | --- | --- |
| fdb_replica (x4) | 21,000 | 13,181 | 18,438 | 18,438 | 18,434 |
| fdb_central | 23,000 | 28,440 | 31,921 | 32,009 | 31,489 |
| fdb_top (own cells) | 10,000 | 5,174 | 10,438 | 10,773 | 9,085 |
| all | 117,000 | 86,338 | 116,111 | 116,534 | 114,310 |

Release 1.0 is make signoff at 00a18e2 (runs/release_1_0.rst); later builds are in
runs/signoff_ae4f8f5.rst and runs/signoff_7c8d45a.rst, earlier ones in runs/signoff_a712444.rst, runs/signoff_a644a68.rst and runs/signoff_2856e84.rst, and bcf1c36's
figures in runs/fdb_partitions_routed.rst and runs/fdb_top_routed.rst.

LEARN_FILTER_ENTRIES is 32, the largest accepted value, since it comes nearest 21,000 cells a
replica: a generic Yosys synthesis of the replica gave 15,992 cells at 32 entries and 11,578 at 16 (RTL of
0a2191c, where these figures were written).
The design stays below the planned size with that setting, mainly because the replica is smaller
than planned; no logic was added to reach a size.

## Release 1.0

Release 1.0 is the build of commit 00a18e2 (doc/release_1.0.rst, runs/release_1_0.rst). It is not
signed off at any level:

- fdb_replica and fdb_central read SIGNOFF OPEN, each on one output budget (learn outputs -3.0 ps,
  update outputs -18.2 ps at SS), and SIGNOFF FAIL with `--release`, which allows nothing open.
- fdb_top reads SIGNOFF FAIL. Its layout routes clean and passes DRC and LVS, but the clock slew
  step of its flow gave each new clock net the name of its buffer, so the netlist declares a wire
  and an instance alike. Gate-level simulation, equivalence, the RTL and structure checks,
  crossings, power and IR could not run, nor could flat timing, the clock report, the IR scripts
  and the top's scan shift. The fault is fixed in the flow since (75c6ece); in make signoff at
  ae4f8f5 every one of those checks and scripts ran on the top.

## Status

make signoff at ec528b9 (runs/signoff_ec528b9.rst) builds the top's H-tree on M6 and M7 alone
(flow/fdb_top/htree_route.tcl: a global route of the tree's own, whose guides replace the flow's,
and a non-default rule of 0.096 um spacing on those layers) and times scan_en in shift mode at
every level with no case analysis (the shift SDCs; the window is in the integration notes, Scan).
Both partitions built the same layouts as at 7c8d45a and read SIGNOFF PASS again, and
scripts/scan_enable.tcl finds every SE pin of both timed, with its bad input (scan_en held at 1)
refused. The top's global route put the tree's 16 nets on M6 and M7 with no overflow. When the
record was written the top was still in its detailed route (started 00:03 on 2026-12-29, in its
sixth pass with 20 violations left at 01:40, when the build was stopped), so this build has no sign-off reading of the top, no routed
check of the tree's layers or the update bus's spacing, no clock report and no flat timing; the
top's rows below still come from make signoff at 7c8d45a, whose tree the flow had left to the
router's layers. Both points stay open until a build of the top goes through.

The latest build that went through is make signoff at 7c8d45a, below. make signoff at 7daeb84
(runs/signoff_7daeb84.rst) built the same partitions (identical DEFs) and signed both off again
(SIGNOFF PASS), and tried the top with the register bus master held in the south channel under the
strip and every wire bounded at 100 um at repair. The top's build ran out of the flow's three-hour
limit in its timing ECO stage (the detailed route took 2 hours 27 minutes with a route ECO round),
so the build has no sign-off reading of the top and its project scripts failed for want of it
(make: "5 passed, 11 failed"). Read on the routed top before its route
ECO (OpenSTA, the build's extracted SPEF; not sign-off): no data pin over the slew limit at any
corner, so the 100 um bound stays; but setup -129.8 ps at SS, 118 endpoints, the master's request
broadcast sent round the strip to rep0's and rep1's stations, ring port registers 153 ps after the
ring clock's mean (hold -12.4 ps at FF on ring_i), and the ring_clk root buffer at the south edge
(545 ps slew on its input). The master's placement was taken back (332cbe5); the wire bound has not
yet been built without it. The detailed route needed 20 iterations and a route ECO round and left 9
markers at rep3's west edge.

In `make signoff` at 7c8d45a (runs/signoff_7c8d45a.rst) both partitions are signed off: fdb_replica
and fdb_central read SIGNOFF PASS. fdb_top is not (SIGNOFF OPEN: ir, slack, electrical, every miss
listed in signoff/pending); its levels check now passes, since both partitions' reports say PASS.
The top routes with no marker and passes DRC, LVS, gate-level simulation, equivalence, crossings,
clocks, power, the bench, coverage and mutants. The engine's PASS comes from a second run on the
same build: the make's own run failed its sdc check, because signoff/fdb_central.toml still
declared the old 576 ps budget of the west update outputs (corrected in 7c8d45a). Open items, each
with its best figure and cause (details in the record):

- fdb_top setup, 30 endpoints at SS, worst -32.5 ps (flat timing reads the same paths): rep1's
  register bus response station into the register bus master's response register. The data crosses
  from the west middle channel to the master east of the strip through the south channel, with two
  risers of about 140 um, and the station's clock (rep1's insertion, 461.3 ps) comes 84 ps after
  the master's (the top's plain tree, 377.5 ps). Global routing read +26.6 ps, the routed top
  -103.4 ps; the timing ECO's swaps gained 71 ps and found nothing more to swap. The lk_hold miss of
  ae4f8f5 (-4.6 ps) is gone: its port register has its own data gate now (220e159). Holding the
  master under the strip instead (7daeb84) made its responses short and its request broadcast long
  (-129.8 ps before the ECO, runs/signoff_7daeb84.rst); the register bus needs both short, for example the master
  split between the two ends of the strip, which met at placement in a trial but overflowed the
  north channel at global route (runs/signoff_7daeb84.rst, trial 9).
- fdb_top data slew, six pins at SS (worst 0.414 ns against 0.32 ns): four nets that repair drew
  straight along rep2's north edge with a BUFx12f at each end, 153 um apart, and that now route
  through the north channel on M4 since the abstracts obstruct the whole outline (0e6c57d), and two
  channel risers of about 139 um. At ae4f8f5 the four ran in the strip under rep2's edge (0.372 ns).
  Repair now bounds every wire at 100 um (flow/fdb_top/repair_design.tcl); at 7daeb84 the routed
  top had no data pin over the limit before its ECO (runs/signoff_7daeb84.rst; not a sign-off
  reading).
- fdb_top IR ('tool:' rows fdb_top:ir:drop/VDD and drop/VSS): sign-off's IR run draws each
  partition's current from one node per M6 supply pin at the partition's middle x and gives 3.941%
  and 3.973% against 2%, the same on this build and at ae4f8f5 (also run again with signoff 1.6d on
  the ae4f8f5 build); scripts/ir_sinks.py shows the sinks and the vias. The stand-in
  scripts/ir_top.tcl, which draws each partition's current at its pins, gives 1.173% and 0.829%, and
  scripts/ir_sum.py with it, in make signoff, 1.927% and 1.797% end to end against 3%.
- Station trees up to 26.2 ps off their partition's mean insertion at SS (the engine's), against
  20 ps (scripts/clock_report.tcl). The tap spread (14.2 ps), the skew (90.3 ps) and the
  partitions' means (10.8 ps) now meet, because the router put both H-tree mouth nets on M5 this
  time (at ae4f8f5 the east one went on M7); that balance rested on the router's choice of layer.
  Since ec528b9 the flow holds the tree to M6 and M7 (above); the tree so routed has not yet been
  measured.

The timing ECO stage in make signoff swaps threshold-voltage flavours only. A sizing ECO with the
changed nets routed again (flow/fdb_top/eco_resize.tcl, outside make signoff) was tried once on this
build's routed top: sizing 17 cells took the estimate from -32.5 to +5.7 ps, and the detailed route
of the whole top stopped in its third iteration with DRT-1231 (runs/fdb_top_eco_resize.rst).

Closed in this build, against ae4f8f5: the engine's output setup (-1.3 -> +5.2 ps, with a 210 ps
driver's share on upd_west_o, b7395cb), the lk_hold miss (220e159), the top's hold cells (11.08% ->
9.40%, a 15 ps hold margin on the 561 scan links within one leaf net, f1c01b7), the H-tree tap
spread, skew and partition means (above), and the half strap's flat miss (-0.1 ps).

ECO scripts outside make signoff and CI: eco/example_hold runs on the frozen database of make
signoff at bcf1c36, and flow/fdb_top/eco_resize.tcl was run on the routed top of make signoff at
7c8d45a (runs/fdb_top_eco_resize.rst). The new layout needs neither.

The scan links between partitions have a setup-only false path in functional mode, proved by
tests/scan_links on the release build.

RTL freeze: the RTL is frozen at d700caf. Each change since has a reason from a report, a review
row or a failing test, recorded in runs/ (runs/fdb_rtl_batch.rst, runs/fdb_rtl_central_batch.rst,
runs/review_r8_r9.rst).
At c50f0d6 the engine's west and east update port registers were kept apart, as the plan asks, so
that each stands at its own edge. The last, at aab1b3e and 355992c, gives the engine the refresh
write of review row R8 and STATUS bit 3 of R9.

## Tools

The project needs, as installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout (GDS merge and pictures), OpenSTA (`sta`, flat timing), Python 3 and GNU make. `make model` also needs Debian's
rumur. Nothing else is fetched.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks that CI runs (`.ci/run`): signoff lock, design, bench, mutants and coverage at every level, the flow through global placement of fdb_replica with its checks, early sign-off at every level, the model's self-test and the four-state check |
| `make signoff` | every level from a clean checkout to GDS and the hand-off views in build/views/, then `signoff run` at every level (the partitions' beside the top's build), flat timing, the clock report, the target scripts, the top's IR stand-in and the IR sink evidence, the scan-link proof and the scan shift simulation (hours; build/signoff/summary.txt; `NUM_CORES=14` gives each partition seven) |
| `make views` | the same layouts and the hand-off views in build/views/, with the views' own checks but without sign-off (doc/integration.rst, Hand-off views) |
| `make place` | both partitions, their abstracts and the top through placement |
| `make model` | the two Murphi models of the update protocol (about ten minutes, mostly C compilation) |
| `make cases` | the test vectors in tests/cases from the reference model |
| `make -C tests/views` | the bad views that the hand-off checks must refuse, on copies of the last build/views/; `make -C tests/views port-timing` compares every port's slack under the hand-off SDCs with the flow's |
| `make -f scripts/timing.mk htree-layers` | the H-tree's wires on the routed top and its guides on M6 and M7 only (M6 only in the channels), and the update bus at least 0.096 um from it (scripts/htree_layers.tcl; also in make signoff, with `htree-layers-fails`, the top held to M7 alone, which must fail) |
| `make -f scripts/timing.mk scan-enable` | scan_en timed in shift mode at every level and at SS and FF: every SE pin, and the partitions' scan_en pins at the top, ends a setup and a hold check from the scan_en port (scripts/scan_enable.tcl; also in make signoff, with `scan-enable-fails`, each level's shift SDC with scan_en held at 1, which must fail) |
| `make -f scripts/timing.mk ir-sinks` | where the top grid's V6 vias land on each partition's supply pins against where sign-off's IR run puts the partition's sink (also in make signoff) |
| `make eco ECO=NAME` | an ECO on its level's frozen routed database, with its own sign-off run (eco/README.rst) |
| `make -C flow top-route-eco` | the route ECO again on a routed top, outside the detailed route stage that already runs it |
| `make -C tests/scan_links` | the proof obligations of the top's scan-link exception on the partitions' final netlists, and the two bad inputs that it must refuse |

`build/` holds every result and is not committed. Run records are in runs/.
