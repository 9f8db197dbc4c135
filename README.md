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
of the top). The latest build is make signoff at 6ba7b19, whose top was built again from its fill
stage at 100e6cd and signed off at 0f41586 (runs/signoff_6ba7b19.rst). Its routed top, M6 and M7
shown, is runs/fdb_top_routed_100e6cd.png, and the top after its global route
runs/fdb_top_grt_ec528b9.png (the same flow). Its partitions have the layouts of make signoff at
7c8d45a: runs/fdb_central_routed_7c8d45a.png and runs/fdb_replica_routed_7c8d45a.png. The clock
tree of make signoff at a712444 is runs/fdb_top_a712444_cts.png. The routed layouts of release 1.0
are in runs/fdb_top_routed4.png, runs/fdb_replica_routed.png and runs/fdb_central_routed.png.

The specification is doc/spec.rst, the ports and registers doc/interface.rst, the review table
doc/design_review.rst and the integration notes doc/integration.rst.

## Targets and measured results

Figures name their run record in runs/, which names the commit. Timing figures are sign-off's, at
SS (0.63 V, 100 C) and FF with extracted parasitics, 5% derates on cells and nets and 10% on the
SRAMs. The SRAMs have a typical-only model, so every timing figure is an estimate. Unless a row
names another run, its figure comes from `make signoff` in a clean clone at 6ba7b19 (2026-12-29),
continued in the same clone from the top's fill stage at 100e6cd, with the top's sign-off run again
at 0f41586 on that layout (runs/signoff_6ba7b19.rst; "the build at 0f41586" below). The builds
before it are runs/signoff_7c8d45a.rst and runs/signoff_ae4f8f5.rst; release 1.0 (00a18e2) is in
runs/release_1_0.rst.

| Target (Tomball-FDB requirements, Targets) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lookup rate per pipe | at least 1,190 M/s | 1,210.9 M/s | bench test=workload, sign-off at 0f41586 |
| Key-to-result latency | at most 11 cycles, equal on all pipes | 9 cycles, spread 0 | bench, every run, sign-off at 0f41586 |
| Setup, every mode, SS, fdb_replica | slack at least 0 | +4.7 ps | runs/signoff_6ba7b19.rst |
| Hold, every mode, FF, fdb_replica | slack at least 0 | +8.0 ps | runs/signoff_6ba7b19.rst |
| Setup, every mode, SS, fdb_central | slack at least 0 | +5.2 ps | runs/signoff_6ba7b19.rst |
| Hold, every mode, FF, fdb_central | slack at least 0 | +6.6 ps | runs/signoff_6ba7b19.rst |
| Setup and hold, fdb_top (sign-off, partition views) | slack at least 0 | setup +6.3 ps at SS, +149.6 ps at TT, +180.9 ps at FF; shift setup +435.5 ps at SS; hold +7.0 ps at FF, +30.3 ps at SS | runs/signoff_6ba7b19.rst |
| Setup and hold, flat across both levels | slack at least 0 | setup +6.3 ps at SS, +174.6 ps at FF; shift +435.5 ps at SS; links across partitions +75.3 ps; hold +7.0 ps at FF, +30.3 ps at SS | scripts/flat_timing.tcl, runs/signoff_6ba7b19.rst |
| Top clock H-tree on M7, M6 only in the channels (requirements, Floorplan); update bus 0.096 um from it (specification, Clock tree) | every wire of the tree's 16 nets on M6 or M7 but the terminals' via stacks | missed: global route guides all on M6 and M7, but after detailed routing 138 segments of four nets lie off them (clk_htree_east 52.2 um of wire off M6/M7, with a 22.9 um run on M4; clk_htree_west 22.4 um; the rest jogs of 0.01 to 2 um); no M6 over a partition; update bus at the required 0.096 um at its nearest | scripts/htree_layers.tcl, runs/signoff_6ba7b19.rst (signoff/pending, htree_route) |
| scan_en in shift, every level (requirements: full scan, setup and hold in every mode) | every SE pin timed, slack at least 0 | replica 3,877, engine 4,565 and the top's 1,760 ends, none untimed; setup +3,850.4 ps or more, hold +26.0 ps or more (FF) | scripts/scan_enable.tcl, runs/signoff_6ba7b19.rst |
| H-tree tap arrival spread | at most 20 ps at SS and FF | 1.9 ps at SS, 3.9 ps at FF | scripts/clock_report.tcl, runs/signoff_6ba7b19.rst |
| Insertion delay, skew across the hierarchy | at most 595 ps, 100 ps | 470.3 and 83.9 ps at SS, 64.9 ps skew at FF | scripts/clock_report.tcl, runs/signoff_6ba7b19.rst |
| Partitions' mean insertion (architecture's clock plan) | within 15 ps | 5.0 ps apart at SS, 5.6 ps at FF | scripts/clock_report.tcl, runs/signoff_6ba7b19.rst |
| Station trees against their partition (architecture's clock plan) | within 20 ps | missed: up to 22.5 ps at SS (rep2's stations; rep3's 21.5 ps) and 22.8 ps at FF (the engine's) | scripts/clock_report.tcl, runs/signoff_6ba7b19.rst |
| Hold buffers | under 10% of standard-cell area | replica 9.43%, central 3.27%, top 8.95% | scripts/check_targets.tcl, runs/signoff_6ba7b19.rst |
| SLVT share | at most 28% of cells | replica 8.78%, central 6.82%, top 8.44% | scripts/check_targets.tcl, runs/signoff_6ba7b19.rst |
| Static IR drop per rail, end to end | at most 3% (2% top, 1% partition) | partitions 0.968% (replica) and 0.450% (central); top by sign-off 3.941% and 3.973% ('tool:', see Status), by the stand-in scripts/ir_top.tcl 1.123% and 0.796%; end to end with the stand-in 1.877% and 1.764% (scripts/ir_sum.py --top-standin in make signoff) | runs/signoff_6ba7b19.rst |
| Clock slew at TT | at most 60 ps | replica 31.3 ps, central 18.2 ps, top 51.4 ps | runs/signoff_6ba7b19.rst |
| Port skew (sign-off, registers on port paths) | within 40 ps of the mean | replica 37.5 ps, central 18.2 ps, top 32.1 ps | runs/signoff_6ba7b19.rst |
| Data slew and capacitance | Liberty's limits | met at every level | runs/signoff_6ba7b19.rst |
| DRC and LVS | clean | pass at every level | runs/signoff_6ba7b19.rst |
| Bench, gate-level simulation, equivalence, crossings | pass | pass at every level | runs/signoff_6ba7b19.rst |
| Coverage | 90% of lines and branches | replica 100 and 100%, central 96.8 and 97.8%, top 97.6 and 98.4% | runs/signoff_6ba7b19.rst |
| Mutants (sign-off bars 26 of 30, 14 of 20) | met | met at every level (replica 93.3%, central 96.7%, top 100%) | runs/signoff_6ba7b19.rst |
| Scan shift through every chain | passes | replica (1,002 shifts), engine (1,174) and the top's six chains (5,054 shifts) pass, no mismatch | tests/scan_shift, runs/signoff_6ba7b19.rst |
| Die area (goals) | top 130,000, replica 20,000, engine 22,700 um2 | 128,641, 19,675 and 22,568 um2 | runs/signoff_6ba7b19.rst |

Cell counts against the plan (taps, fill and decap not counted; sign-off's synth_cells and
placed_cells figures):

| Level | Planned | Synthesis, 0f41586 | Routed, 0f41586 | Routed, 7c8d45a | Routed, release 1.0 |
| --- | --- | --- | --- | --- | --- |
| fdb_replica (x4) | 21,000 | 13,181 | 18,438 | 18,438 | 18,434 |
| fdb_central | 23,000 | 28,440 | 31,921 | 31,921 | 31,489 |
| fdb_top (own cells) | 10,000 | 5,174 | 11,270 | 10,438 | 9,085 |
| all | 117,000 | 86,338 | 116,943 | 116,111 | 114,310 |

Release 1.0 is make signoff at 00a18e2 (runs/release_1_0.rst); later builds are in
runs/signoff_ae4f8f5.rst, runs/signoff_7c8d45a.rst, runs/signoff_7daeb84.rst, runs/signoff_ec528b9.rst and runs/signoff_6ba7b19.rst, earlier ones in runs/signoff_a712444.rst, runs/signoff_a644a68.rst and runs/signoff_2856e84.rst, and bcf1c36's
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

The latest build is make signoff at 6ba7b19 in a clean clone with an empty build folder, continued
in the same clone from the top's fill stage at 100e6cd, and the top's sign-off run again at 0f41586
on that layout (runs/signoff_6ba7b19.rst). Its flow holds the top's H-tree to M6 and M7 at global
route (flow/fdb_top/htree_route.tcl, with a non-default rule of 0.096 um spacing on those layers),
balances the tree's taps on the routed top by threshold-voltage swaps (flow/fdb_top/clock_balance.tcl),
and times scan_en in shift mode at every level with no case analysis (the shift SDCs; the window is
in the integration notes, Scan).

fdb_replica and fdb_central read SIGNOFF PASS (27 passed each) on the same layouts as at 7c8d45a.
fdb_top reads SIGNOFF OPEN at 0f41586 (27 passed; open: ir, the two 'tool:' rows of
signoff/pending), so it is not signed off. It meets setup and hold in both modes at every corner and
every data pin's slew limit, and passes DRC, LVS, gate-level simulation, equivalence, crossings,
clocks, power, the bench, coverage and mutants; its levels check passes, since both partitions'
reports say PASS. Flat timing across both levels meets setup and hold in both modes at SS and FF,
every SE pin at every level is timed in shift and meets setup and hold (scripts/scan_enable.tcl),
and the tap spread, skew and partition means meet their limits at SS and FF (scripts/clock_report.tcl).

Open items, each with its figure and cause, all from the build at 0f41586 (runs/signoff_6ba7b19.rst):

- The H-tree's layers after detailed routing (signoff/pending, htree_route): every global routing
  guide of the tree's 16 nets lies on M6 or M7, but the detailed router left 138 segments of four
  of them off those layers, since it takes the guides as a cost and not as a bound, and OpenROAD's
  detailed_route has no layer range for one net. Most are jogs of 0.01 to 2 um from an M6 track
  onto M5 and below; clk_htree_east has 52.2 um of wire off M6 and M7 (a 22.9 um run on M4 in the
  east middle channel among it), clk_htree_west 22.4 um. No tree wire runs on M6 over a partition,
  and the update bus keeps the required 0.096 um from the tree. scripts/htree_layers.tcl fails on
  this layout, as it should.
- Station trees against their partition (signoff/pending, clock_tree): a top register that feeds a
  partition is up to 22.5 ps from that partition's mean insertion at SS (rep2's stations; rep3's
  21.5 ps) and 22.8 ps at FF (the engine's), against 20 ps. The stations are built to their
  partition's insertion on estimated wires at the tree step and not trimmed after routing.
- A weakness of the tap balance: flow/fdb_top/clock_balance.tcl reads each partition's clock pin at
  the top, where the engine's pin stays 13.3 ps before the replicas' after both of its buffers were
  swapped (it has no more of its own), while the clock report reads the first clock cell inside,
  1.9 ps apart at SS. Only the flat report shows the balance; the stage itself stops on its own
  reading.
- fdb_top IR ('tool:' rows fdb_top:ir:drop/VDD and drop/VSS): sign-off's IR run draws each
  partition's current from one node per M6 supply pin at the partition's middle x and gives 3.941%
  and 3.973% against 2%, the same as at 7c8d45a and ae4f8f5; scripts/ir_sinks.py shows the sinks
  and the vias. The stand-in scripts/ir_top.tcl, which draws each partition's current at its pins,
  gives 1.123% and 0.796%, and scripts/ir_sum.py with it 1.877% and 1.764% end to end against 3%.

Closed in this build, against 7c8d45a: the top's setup (-32.5 -> +6.3 ps at SS; the timing ECO
stage read -66.8 ps on the routed top and swapped 16 cells) and the flat setup miss with it; the
top's six data slew pins (every wire bounded at 100 um at repair since 7daeb84); scan_en timed in
shift at every level; the tap spread, skew and partition means, now from the tree's own balance on
the routed top rather than from the router's choice of layer.

The top's fill stage in make signoff swaps threshold-voltage flavours only: the tree's tap balance,
then the timing ECO. A sizing ECO with the changed nets routed again (flow/fdb_top/eco_resize.tcl,
outside make signoff) was tried once on the routed top of make signoff at 7c8d45a: sizing 17 cells took the estimate from -32.5 to +5.7 ps, and the detailed route
of the whole top stopped in its third iteration with DRT-1231 (runs/fdb_top_eco_resize.rst).

Closed in make signoff at 7c8d45a, against ae4f8f5: the engine's output setup (-1.3 -> +5.2 ps, with a 210 ps
driver's share on upd_west_o, b7395cb), the lk_hold miss (220e159), the top's hold cells (11.08% ->
9.40%, a 15 ps hold margin on the 561 scan links within one leaf net, f1c01b7), the H-tree tap
spread, skew and partition means of that build, and the half strap's flat miss (-0.1 ps).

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
