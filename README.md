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
of the top). The clock tree of make signoff at a712444 is runs/fdb_top_a712444_cts.png. The routed partitions of
make signoff at a644a68 are runs/fdb_replica_routed_a644a68.png and
runs/fdb_central_routed_a644a68.png, and its top at global route runs/fdb_top_a644a68_grt.png. The
signed-off partitions of make signoff at 2856e84 are the same layouts, but for one engine register
that the timing ECO stage swapped to SLVT. That run's top at global route, with the router's markers
after the fifth iteration in red, is runs/fdb_top_2856e84_markers.png. The routed layouts of release 1.0 are in runs/fdb_top_routed4.png,
runs/fdb_replica_routed.png and runs/fdb_central_routed.png.

The specification is doc/spec.rst, the ports and registers doc/interface.rst, the review table
doc/design_review.rst and the integration notes doc/integration.rst.

## Targets and measured results

Figures name their run record in runs/, which names the commit. Timing figures are sign-off's, at
SS (0.63 V, 100 C) and FF with extracted parasitics, 5% derates on cells and nets and 10% on the
SRAMs. The SRAMs have a typical-only model, so every timing figure is an estimate. Unless a row
names another run, its figure comes from `make signoff` in a clean clone at 2856e84 (2026-12-27,
runs/signoff_2856e84.rst), whose top was not judged. Release 1.0 (00a18e2) is in runs/release_1_0.rst.

| Target (Tomball-FDB requirements, Targets) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lookup rate per pipe | at least 1,190 M/s | 1,210.9 M/s | bench test=workload, sign-off at 2856e84 (runs/signoff_2856e84.rst) |
| Key-to-result latency | at most 11 cycles, equal on all pipes | 9 cycles, spread 0 | bench, every run, sign-off at 2856e84 (runs/signoff_2856e84.rst) |
| Setup, every mode, SS, fdb_replica | slack at least 0 | +4.7 ps | runs/signoff_2856e84.rst |
| Hold, every mode, FF, fdb_replica | slack at least 0 | +8.0 ps | runs/signoff_2856e84.rst |
| Setup, every mode, SS, fdb_central | slack at least 0 | +4.9 ps (-1.0 ps at a644a68 before the timing ECO stage) | runs/signoff_2856e84.rst |
| Hold, every mode, FF, fdb_central | slack at least 0 | +5.0 ps | runs/signoff_2856e84.rst |
| Setup and hold, fdb_top (sign-off, partition views) | slack at least 0 | setup -103.2 ps at SS (40 endpoints, rep0's register bus response into the master), met at TT; scan_out -207.5 ps (functional budget); hold -21.6 ps at FF (one scan link) | runs/release_1_0.rst |
| Setup and hold, flat across both levels | slack at least 0 | on the release layouts with the top's clock slew nets renamed in a copy of its netlist and SPEF: setup -179.1 ps at SS (scan_out, then the register bus response at -127.8 ps; learn links +172.9 ps, update bus +63.7 ps), hold -7.6 ps at FF (21 scan links between stations) | runs/release_1_0.rst |
| H-tree tap arrival spread | at most 20 ps at SS and FF | 57.2 ps at SS, 49.5 ps at FF (renamed copy; the west taps late); third routed top: 11.4 ps | runs/release_1_0.rst, runs/fdb_top_routed.rst |
| Insertion delay, skew across the hierarchy | at most 595 ps, 100 ps | 542.8 and 121.0 ps at SS, 374.1 and 105.1 ps at FF (renamed copy) | runs/release_1_0.rst |
| Partitions' mean insertion (architecture's clock plan) | within 15 ps | 48.9 ps apart at SS in the top (renamed copy), from the tap spread; views alone: replica 218.7 ps, engine 219.1 ps | runs/release_1_0.rst |
| Station trees against their partition (architecture's clock plan) | within 20 ps | up to 30.2 ps at SS (renamed copy); the flow's estimate at the tree: -11.6 to +12.3 ps | runs/release_1_0.rst |
| Hold buffers | under 10% of standard-cell area | replica 9.43%, central 3.17% (2856e84); top 6.84% (release 1.0) | scripts/check_targets.tcl, runs/signoff_2856e84.rst, runs/release_1_0.rst |
| SLVT share | at most 28% of cells | replica 8.78%, central 6.19% (2856e84); top 9.28% (release 1.0) | scripts/check_targets.tcl, runs/signoff_2856e84.rst, runs/release_1_0.rst |
| Static IR drop per rail, end to end | at most 3% (2% top, 1% partition) | partitions 0.968% (replica) and 0.464% (central) at 2856e84; top not judged on release 1.0, a712444, a644a68 or 2856e84; make signoff at bcf1c36: top 3.94% and 4.15% by sign-off ('tool:', see Status), 1.35% and 0.89% by scripts/ir_top.tcl | runs/signoff_2856e84.rst, runs/fdb_top_routed.rst |
| Clock slew at TT | at most 60 ps | replica 31.3 ps, central 33.7 ps (2856e84); top 46.6 ps (release 1.0) | runs/signoff_2856e84.rst, runs/release_1_0.rst |
| Data slew and capacitance | Liberty's limits | partitions met; top: 76 pins over slew at SS (worst 0.538 ns), capacitance met | runs/release_1_0.rst |
| DRC and LVS | clean | partitions pass (2856e84); top passes (release 1.0) | runs/signoff_2856e84.rst, runs/release_1_0.rst |
| Bench, gate-level simulation, equivalence, crossings | pass | partitions pass (2856e84); top bench passes, the rest could not run on release 1.0 (net name fault) | runs/signoff_2856e84.rst, runs/release_1_0.rst |
| Coverage | 90% of lines and branches | replica 100 and 100%, central 97.1 and 97.7% (2856e84), top 97.8 and 98.3% (release 1.0) | runs/signoff_2856e84.rst, runs/release_1_0.rst |
| Mutants (sign-off bars 26 of 30, 14 of 20) | met | met at every level (replica 93.3%, central 96.7% at 2856e84; top 100% at release 1.0) | runs/signoff_2856e84.rst, runs/release_1_0.rst |
| Scan shift through every chain | passes | replica and central pass; the top's simulation could not build (net name fault, release 1.0) | tests/scan_shift, runs/release_1_0.rst |

Cell counts against the plan (taps, fill and decap not counted; sign-off's synth_cells and
placed_cells figures):

| Level | Planned | Synthesis, release 1.0 | Routed, release 1.0 | Routed, a712444 | Routed, a644a68 and 2856e84 | Routed, make signoff at bcf1c36 |
| --- | --- | --- | --- | --- | --- | --- |
| fdb_replica (x4) | 21,000 | 13,181 | 18,434 | 18,419 | 18,438 | 18,288 |
| fdb_central | 23,000 | 27,874 | 31,489 | 31,457 | 31,322 | 30,465 |
| fdb_top (own cells) | 10,000 | 5,174 | 9,085 | not judged | not judged | 8,274 |
| all | 117,000 | 85,772 | 114,310 | | | 111,891 |

Release 1.0 is make signoff at 00a18e2 (runs/release_1_0.rst), a712444 is in runs/signoff_a712444.rst, a644a68 in runs/signoff_a644a68.rst, 2856e84 in runs/signoff_2856e84.rst, and bcf1c36's figures are in
runs/fdb_partitions_routed.rst and runs/fdb_top_routed.rst.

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
  and the top's scan shift. The fault is fixed in the flow since (75c6ece), not yet built.

## Status

fdb_replica and fdb_central are signed off: SIGNOFF PASS for both in `make signoff` at 2856e84
(runs/signoff_2856e84.rst). fdb_top is not. That run's top detailed route stood at 21 markers after
seven iterations and was stopped to land, so the top was not judged on that build. What is known,
with the cause of each open item:

- fdb_replica: every check passes, setup +4.7 ps at SS and hold +8.0 ps at FF. Its drop is 0.968%
  against its 1% share. The a712444 misses came from repair ending at +0.1 ps on estimated wires,
  and the partitions' repair now ends 10 ps inside the period (604b41c).
- fdb_central: every check passes, setup +4.9 ps at SS and hold +5.0 ps at FF. Its one miss at
  a644a68, upd_west_o[30] at -1.0 ps, is closed by the timing ECO stage before fill
  (flow/common/timing_eco.tcl, f5192c2), which swapped that port register to SLVT.
- Both partitions also pass `signoff run --release` on the same build (28 checks each, nothing
  open; runs/signoff_2856e84.rst). No top has been built with them and judged, so there is no
  release with a signed-off top.
- Top clock and repair (not yet judged by sign-off; runs/signoff_a644a68.rst, Top flow before the
  build, trials on the placement of make signoff at a712444): the step after the tree legalizes each clock
  buffer that it adds before the station trees are measured, and holds them FIRM through repair.
  On the a712444 placement that turned the post-repair hold of -21.4 ps into +25.0 ps with 31 hold
  buffers instead of 140. Setup is repaired on a first global route of the top's own, which took a
  trial's final global route from -40.9 ps to -3.2 ps. Late station trees give back delay buffers,
  and every station lay within 15 ps of its target. The a644a68 top was built with these (1d906a4,
  bc6f28a, e053a17): every station within 14.3 ps after the tree, no overflow at global route, and
  one marker after the detailed route (runs/signoff_a644a68.rst, Top).
- Top route ECO: the route ECO round on that one marker (FDB_ECO_ROUNDS) reruns the detailed router
  over the whole top. Its first iteration took 15 minutes and left 8 markers, and the round ended
  after 50 minutes with the same marker (make signoff at a644a68, runs/signoff_a644a68.rst, Top).
  The stage now stops when a round changes nothing (0d6ab17). The marker, an M4 jog 61 nm from
  rep2's west edge, is an open item. A routing keep-out 0.2 um wide round every partition on M2 to
  M4 was tried in make signoff at 2856e84 and routed worse (21 markers after seven iterations,
  against the ring, at the partitions' M5 and M6 edges and at the grid's via stacks), so it was
  taken out again (runs/signoff_2856e84.rst, Top).
- Top, as judged on release 1.0 (00a18e2, runs/release_1_0.rst): setup -103.2 ps at SS, hold
  -21.6 ps at FF on one scan link, port skew 41.8 ps against 40 ps and data slew at 76 pins are
  the open rows in signoff/pending, until a build of the top is judged.
- IR at the top: sign-off models each partition as one sink on its M6 pins, which gave 3.94% and
  4.15% in make signoff at bcf1c36, with scripts/ir_sinks.py as the evidence that the model, not
  the grid, makes the figure, and scripts/ir_top.tcl standing in (1.35% and 0.89% on that build).
  No later build has reached the top's IR, so its 'tool:' rows stay out of signoff/pending.
- Flat timing (release 1.0, renamed copy): the learn links and the update bus meet (+172.9 and
  +63.7 ps at SS); scan_out and the register bus response missed. Not run on a later build.
- A hold-cell timing ECO on the routed top was tried (runs/fdb_top_timing_eco.rst). The detailed
  router's ECO pass works over the whole top, as slowly as the full route, so the top has no timing
  ECO stage.
- Design review: R8 and R9 are closed in the RTL and the bench (runs/review_r8_r9.rst), after the
  build of make signoff at 2856e84, so no layout has them yet. The engine's RTL at the head is
  newer than its signed-off layout (28,452 cells in synthesis against 27,885), and the next make
  signoff builds and judges it again.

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
