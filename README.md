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
of the top). The routed top of make signoff at ae4f8f5, the first top that sign-off has judged
whole, is runs/fdb_top_routed_ae4f8f5.png, and that run's engine runs/fdb_central_routed_ae4f8f5.png;
its replica runs/fdb_replica_routed_ae4f8f5.png (the same layout as a644a68's). The clock tree of make signoff at
a712444 is runs/fdb_top_a712444_cts.png. The routed layouts of release 1.0 are in
runs/fdb_top_routed4.png, runs/fdb_replica_routed.png and runs/fdb_central_routed.png.

The specification is doc/spec.rst, the ports and registers doc/interface.rst, the review table
doc/design_review.rst and the integration notes doc/integration.rst.

## Targets and measured results

Figures name their run record in runs/, which names the commit. Timing figures are sign-off's, at
SS (0.63 V, 100 C) and FF with extracted parasitics, 5% derates on cells and nets and 10% on the
SRAMs. The SRAMs have a typical-only model, so every timing figure is an estimate. Unless a row
names another run, its figure comes from `make signoff` in a clean clone at ae4f8f5 (2026-12-27,
runs/signoff_ae4f8f5.rst). Release 1.0 (00a18e2) is in runs/release_1_0.rst.

| Target (Tomball-FDB requirements, Targets) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lookup rate per pipe | at least 1,190 M/s | 1,210.9 M/s | bench test=workload, sign-off at ae4f8f5 |
| Key-to-result latency | at most 11 cycles, equal on all pipes | 9 cycles, spread 0 | bench, every run, sign-off at ae4f8f5 |
| Setup, every mode, SS, fdb_replica | slack at least 0 | +4.7 ps | runs/signoff_ae4f8f5.rst |
| Hold, every mode, FF, fdb_replica | slack at least 0 | +8.0 ps | runs/signoff_ae4f8f5.rst |
| Setup, every mode, SS, fdb_central | slack at least 0 | -1.3 ps, upd_west_o[32] (every cell of its path SLVT already); +4.9 ps at 2856e84, before R8 and R9 | runs/signoff_ae4f8f5.rst, runs/signoff_2856e84.rst |
| Hold, every mode, FF, fdb_central | slack at least 0 | +9.2 ps | runs/signoff_ae4f8f5.rst |
| Setup and hold, fdb_top (sign-off, partition views) | slack at least 0 | setup -4.6 ps at SS (u_central/slot_o to lk_hold, 1 endpoint), +136.8 ps at TT, +162.3 ps at FF; hold +3.6 ps at FF | runs/signoff_ae4f8f5.rst |
| Setup and hold, flat across both levels | slack at least 0 | setup -0.1 ps at SS (1 endpoint, half_west_q into the register bus master, both top registers), met at FF and in shift; links across partitions +38.0 ps; hold +3.6 ps at FF, +23.0 ps at SS | scripts/flat_timing.tcl, runs/signoff_ae4f8f5.rst |
| H-tree tap arrival spread | at most 20 ps at SS and FF | 50.6 ps at SS, 38.7 ps at FF (the west taps late) | scripts/clock_report.tcl, runs/signoff_ae4f8f5.rst |
| Insertion delay, skew across the hierarchy | at most 595 ps, 100 ps | 503.5 and 115.5 ps at SS, 84.5 ps skew at FF | scripts/clock_report.tcl, runs/signoff_ae4f8f5.rst |
| Partitions' mean insertion (architecture's clock plan) | within 15 ps | 43.1 ps apart at SS, 37.1 ps at FF | scripts/clock_report.tcl, runs/signoff_ae4f8f5.rst |
| Station trees against their partition (architecture's clock plan) | within 20 ps | up to 33.1 ps at SS, 23.8 ps at FF (the engine's stations); the flow's estimate at the tree: within 14.8 ps | scripts/clock_report.tcl, runs/signoff_ae4f8f5.rst |
| Hold buffers | under 10% of standard-cell area | replica 9.43%, central 3.35%, top 11.08% | scripts/check_targets.tcl, runs/signoff_ae4f8f5.rst |
| SLVT share | at most 28% of cells | replica 8.78%, central 6.98%, top 8.90% | scripts/check_targets.tcl, runs/signoff_ae4f8f5.rst |
| Static IR drop per rail, end to end | at most 3% (2% top, 1% partition) | partitions 0.968% (replica) and 0.459% (central); top by sign-off 3.941% and 3.973% ('tool:', see Status), by the stand-in scripts/ir_top.tcl 1.214% and 0.930%; end to end with the stand-in 1.968% and 1.898% (scripts/ir_sum.py --top-standin of 42e5fe8, run by hand on the outputs of make signoff at ae4f8f5) | runs/signoff_ae4f8f5.rst |
| Clock slew at TT | at most 60 ps | replica 31.3 ps, central 18.8 ps, top 49.0 ps | runs/signoff_ae4f8f5.rst |
| Port skew (sign-off, registers on port paths) | within 40 ps of the mean | replica 37.5 ps, central 17.7 ps, top 37.6 ps | runs/signoff_ae4f8f5.rst |
| Data slew and capacitance | Liberty's limits | partitions met; top: 4 pins over slew at SS (worst 0.372 ns against 0.32 ns), capacitance met | runs/signoff_ae4f8f5.rst |
| DRC and LVS | clean | pass at every level | runs/signoff_ae4f8f5.rst |
| Bench, gate-level simulation, equivalence, crossings | pass | pass at every level | runs/signoff_ae4f8f5.rst |
| Coverage | 90% of lines and branches | replica 100 and 100%, central 96.8 and 97.8%, top 97.6 and 98.4% | runs/signoff_ae4f8f5.rst |
| Mutants (sign-off bars 26 of 30, 14 of 20) | met | met at every level (replica 93.3%, central 96.7%, top 100%) | runs/signoff_ae4f8f5.rst |
| Scan shift through every chain | passes | replica (1,002 shifts), engine (1,174) and the top's six chains (5,054 shifts) pass, no mismatch | tests/scan_shift, runs/signoff_ae4f8f5.rst |
| Die area (goals) | top 130,000, replica 20,000, engine 22,700 um2 | 128,641, 19,675 and 22,568 um2 | runs/signoff_ae4f8f5.rst |

Cell counts against the plan (taps, fill and decap not counted; sign-off's synth_cells and
placed_cells figures):

| Level | Planned | Synthesis, ae4f8f5 | Routed, ae4f8f5 | Routed, release 1.0 | Routed, make signoff at bcf1c36 |
| --- | --- | --- | --- | --- | --- |
| fdb_replica (x4) | 21,000 | 13,181 | 18,438 | 18,434 | 18,288 |
| fdb_central | 23,000 | 28,440 | 32,009 | 31,489 | 30,465 |
| fdb_top (own cells) | 10,000 | 5,174 | 10,773 | 9,085 | 8,274 |
| all | 117,000 | 86,338 | 116,534 | 114,310 | 111,891 |

Release 1.0 is make signoff at 00a18e2 (runs/release_1_0.rst); earlier builds are in
runs/signoff_a712444.rst, runs/signoff_a644a68.rst and runs/signoff_2856e84.rst, and bcf1c36's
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

In `make signoff` at ae4f8f5 (runs/signoff_ae4f8f5.rst) fdb_replica is signed off (SIGNOFF PASS); fdb_central and
fdb_top are not (SIGNOFF OPEN, every miss listed in signoff/pending). It is the first build whose
top sign-off has judged whole: the top routes with no marker and passes DRC, LVS, gate-level
simulation, equivalence, crossings, power, the bench, coverage and mutants. The make's own runs of
the engine and the top said FAIL, on pending rows that did not match what failed (a misnamed item
at the engine, release 1.0's rows at the top); both were run again on the same build with the rows
corrected and read OPEN. Open items, each with its cause (details in the record):

- fdb_central, upd_west_o[32] setup -1.3 ps at SS. The engine with R8 and R9 (runs/review_r8_r9.rst)
  was built for the first time here; every cell of the path (port register, two repair buffers,
  an inverter, the port buffer) is SLVT already, so the timing ECO stage had nothing to swap. At
  2856e84, before R8 and R9, the engine was signed off.
- fdb_top, lk_hold setup -4.6 ps at SS: the engine's slot output (457.5 ps after its clock pin in
  its Liberty view) crosses to lk_hold's register at the west edge through an OR gate and six
  buffers, all SLVT after the timing ECO stage, which took the top's setup from -65.3 ps to -4.6 ps
  with 32 swaps.
- fdb_top, data slew at four pins (0.372 ns at SS against 0.32 ns): four buffer-to-buffer nets
  run 153 um along M4 in a 0.72 um strip under rep2's north edge that the replica's abstract left
  without an obstruction, where no repeater can stand. The abstracts now obstruct the whole
  outline (flow/common/abstract.tcl), not yet built.
- fdb_top, IR ('tool:' rows fdb_top:ir:drop/VDD and drop/VSS): sign-off's IR run draws each
  partition's current from one node per M6 supply pin at the partition's middle x, where no via of
  the top's grid stands, and gives 3.941% and 3.973% against 2%; scripts/ir_sinks.py shows the
  sinks and the vias on this build. The stand-in scripts/ir_top.tcl, which draws each partition's
  current at its pins, gives 1.214% and 0.930%, and scripts/ir_sum.py with it (42e5fe8, run by hand on
  that build's outputs) 1.968% and 1.898%
  end to end against 3%.
- fdb_top levels: open while the engine is.
- Clock across the hierarchy (scripts/clock_report.tcl): tap spread 50.6 ps at SS against 20,
  skew 115.5 ps against 100, partitions' means 43.1 ps apart against 15, stations up to 33.1 ps
  off against 20. The router put the west H-tree mouth net's 142 um on M5 and the east one's on M7,
  and the partitions' delay step (one H-tree buffer, about 25 ps) is coarser than the 12 ps it aims
  at. Sign-off's own clock checks (clock slew 49.0 ps, port skew 37.6 ps) pass.
- Flat setup -0.1 ps at SS on one path between two top registers (half_west_q into the register
  bus master), which the top's own sign-off times within the period; every link across the
  partitions meets (+38.0 ps), and hold meets.
- Hold cells 11.08% of the top's standard-cell area against 10%, from repair's 25 ps hold margin.
- make signoff's last line counted five failures over six: the partitions' runs went in the
  background and their failures were lost. It now counts the summary (e7b54aa).

What changed to get here, since 2856e84: the top's routing keep-out ring came out (the router then
cleared every marker in eight iterations); the timing ECO stage runs at the top too, shifts port
paths per port and mends hold by slower flavours (22cbfd2, f955cd7, runs/fdb_timing_eco_vt.rst);
the route ECO obstructs a marker at a partition's edge for its round (92559ff, not exercised, as no
marker was left).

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
| `make -f scripts/timing.mk ir-sinks` | where the top grid's V6 vias land on each partition's supply pins against where sign-off's IR run puts the partition's sink (also in make signoff) |
| `make eco ECO=NAME` | an ECO on its level's frozen routed database, with its own sign-off run (eco/README.rst) |
| `make -C flow top-route-eco` | the route ECO again on a routed top, outside the detailed route stage that already runs it |
| `make -C tests/scan_links` | the proof obligations of the top's scan-link exception on the partitions' final netlists, and the two bad inputs that it must refuse |

`build/` holds every result and is not committed. Run records are in runs/.
