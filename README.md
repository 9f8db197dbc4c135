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
of the top). The routed layouts of release 1.0 are in runs/fdb_top_routed4.png,
runs/fdb_replica_routed.png and runs/fdb_central_routed.png.

The specification is doc/spec.rst, the ports and registers doc/interface.rst, the review table
doc/design_review.rst and the integration notes doc/integration.rst.

## Targets and measured results

Figures name their run record in runs/, which names the commit. Timing figures are sign-off's, at
SS (0.63 V, 100 C) and FF with extracted parasitics, 5% derates on cells and nets and 10% on the
SRAMs. The SRAMs have a typical-only model, so every timing figure is an estimate. Unless a row
names another run, its figure comes from release 1.0: `make signoff` in a clean clone at 00a18e2
(2026-12-26, 4 h 3 min, runs/release_1_0.rst). Where that run could not judge the top, the row
gives the third routed top, a trial of the top's flow on the partitions of bcf1c36
(runs/fdb_top_routed.rst, "Third routed top").

| Target (Tomball-FDB requirements, Targets) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lookup rate per pipe | at least 1,190 M/s | 1,210.9 M/s | bench test=workload |
| Key-to-result latency | at most 11 cycles, equal on all pipes | 9 cycles, spread 0 | bench, every run |
| Setup, every mode, SS, fdb_replica | slack at least 0 | -3.0 ps, 4 learn outputs; inside met | runs/release_1_0.rst |
| Hold, every mode, FF, fdb_replica | slack at least 0 | +13.9 ps | runs/release_1_0.rst |
| Setup, every mode, SS, fdb_central | slack at least 0 | -18.2 ps, 37 update outputs; inside met | runs/release_1_0.rst |
| Hold, every mode, FF, fdb_central | slack at least 0 | +7.5 ps | runs/release_1_0.rst |
| Setup and hold, fdb_top (sign-off, partition views) | slack at least 0 | setup -103.2 ps at SS (40 endpoints, rep0's register bus response into the master), met at TT; scan_out -207.5 ps (functional budget); hold -21.6 ps at FF (one scan link) | runs/release_1_0.rst |
| Setup and hold, flat across both levels | slack at least 0 | on the release layouts with the top's clock slew nets renamed in a copy of its netlist and SPEF: setup -179.1 ps at SS (scan_out, then the register bus response at -127.8 ps; learn links +172.9 ps, update bus +63.7 ps), hold -7.6 ps at FF (21 scan links between stations) | runs/release_1_0.rst |
| H-tree tap arrival spread | at most 20 ps at SS and FF | 57.2 ps at SS, 49.5 ps at FF (renamed copy; the west taps late); third routed top: 11.4 ps | runs/release_1_0.rst |
| Insertion delay, skew across the hierarchy | at most 595 ps, 100 ps | 542.8 and 121.0 ps at SS, 374.1 and 105.1 ps at FF (renamed copy) | runs/release_1_0.rst |
| Partitions' mean insertion (architecture's clock plan) | within 15 ps | 48.9 ps apart at SS in the top (renamed copy), from the tap spread; views alone: replica 218.7 ps, engine 219.1 ps | runs/release_1_0.rst |
| Station trees against their partition (architecture's clock plan) | within 20 ps | up to 30.2 ps at SS (renamed copy); the flow's estimate at the tree: -11.6 to +12.3 ps | runs/release_1_0.rst |
| Hold buffers | under 10% of standard-cell area | replica 9.65%, central 3.06%, top 6.84% | scripts/check_targets.tcl |
| SLVT share | at most 28% of cells | replica 8.82%, central 6.02%, top 9.28% | scripts/check_targets.tcl |
| Static IR drop per rail, end to end | at most 3% (2% top, 1% partition) | partitions 0.996% (replica) and 0.439% (central); top not judged on release 1.0; make signoff at bcf1c36: top 3.94% and 4.15% by sign-off ('tool:', see Status), 1.35% and 0.89% by scripts/ir_top.tcl | runs/release_1_0.rst, runs/fdb_top_routed.rst |
| Clock slew at TT | at most 60 ps | replica 38.2 ps, central 31.1 ps, top 46.6 ps | runs/release_1_0.rst |
| Data slew and capacitance | Liberty's limits | partitions met; top: 76 pins over slew at SS (worst 0.538 ns), capacitance met | runs/release_1_0.rst |
| DRC and LVS | clean | pass at every level | sign-off |
| Bench, gate-level simulation, equivalence, crossings | pass | partitions pass; top bench passes, the rest could not run (net name fault) | sign-off |
| Coverage | 90% of lines and branches | replica 100 and 100%, central 97.1 and 97.7%, top 97.8 and 98.3% | sign-off coverage |
| Mutants (sign-off bars 26 of 30, 14 of 20) | met | met at every level (replica 93.3%, central 96.7%, top 100%) | sign-off and CI |
| Scan shift through every chain | passes | replica and central pass; the top's simulation could not build (net name fault) | tests/scan_shift |

Cell counts against the plan (taps, fill and decap not counted; sign-off's synth_cells and
placed_cells figures):

| Level | Planned | Synthesis, release 1.0 | Routed, release 1.0 | Routed, make signoff at bcf1c36 |
| --- | --- | --- | --- | --- |
| fdb_replica (x4) | 21,000 | 13,181 | 18,434 | 18,288 |
| fdb_central | 23,000 | 27,874 | 31,489 | 30,465 |
| fdb_top (own cells) | 10,000 | 5,174 | 9,085 | 8,274 |
| all | 117,000 | 85,772 | 114,310 | 111,891 |

Release 1.0 is make signoff at 00a18e2 (runs/release_1_0.rst); bcf1c36's figures are in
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

Not signed off. What the release build (make signoff at 00a18e2, runs/release_1_0.rst) shows,
and what is open, with the cause of each:

- Partitions: the per-link budgets, the port registers and buffers at their pins and the lockup
  latches at the chain ends took the input-port hold misses and the internal setup misses away
  (runs/fdb_partitions_budgets.rst). The replica's IR spot is gone (0.996% against 1%), since port
  buffers that face a macro now stand beside their registers. Left: the learn outputs need 218 ps
  against their 215 ps share, and the engine's update outputs miss by up to 18.2 ps, because the
  engine's own tree now has the replicas' insertion (219.1 ps, 199.3 ps at bcf1c36) and the update
  bus's share inside the engine was set with the shorter tree.
- Top: the stations are placed by script, no cell stands under the grid's via stacks, each station
  has its own clock root, and a clock slew step splits wide clock nets (runs/fdb_top_routed.rst,
  "Clock slew step"). Clock slew passes at 46.6 ps, setup passes at TT, and the router ends clean.
  Left: setup -103.2 ps at SS from rep0's register bus response station into the register bus
  master across the central strip, scan_out -207.5 ps against the functional budget that the
  top gives it (400 ps outside, which sign-off's port entry holds) now that the partitions'
  chains end on lockup latches, one scan link's hold at -21.6 ps, port skew 41.8 ps against
  40 ps, data slew at 76 pins.
- IR at the top: sign-off models each partition as one sink on its M6 pins, which gave 3.94% and
  4.15% in make signoff at bcf1c36, with scripts/ir_sinks.py as the evidence that the model, not
  the grid, makes the figure, and scripts/ir_top.tcl standing in (1.35% and 0.89% on that build).
  The release build never reached the drop (fdb_top:ir:run, the name fault), so its 'tool:' rows
  are out of signoff/pending until a build runs the top's IR again.
- Flat timing on the release layouts, read through a copy of the top's netlist and SPEF with the
  clock slew nets renamed (runs/release_1_0.rst): the learn links and the update bus now meet
  (+172.9 and +63.7 ps at SS, -389.1 ps in make signoff at bcf1c36). The clock report on the same copy finds the H-tree's west taps 57 ps
  later than the east ones, a new miss whose cause is not yet known.
- Design review: R10, R11, R13 and R14 are closed since the release commit, with their bench runs.
  R8 and R9 are open and need RTL changes (doc/design_review.rst).
- The route ECO is the last step of the top's detailed route, and eco/README.rst gives the
  convention for an ECO on a frozen database, tried once (runs/eco_example.rst). `make signoff`
  runs no timing ECO yet.

The scan links between partitions have a setup-only false path in functional mode, proved by
tests/scan_links on the release build.

RTL freeze: the RTL is frozen at d700caf. Each change since has a reason from a report, a review
row or a failing test, recorded in runs/ (runs/fdb_rtl_batch.rst, runs/fdb_rtl_central_batch.rst).
The last, at c50f0d6, keeps the engine's west and east update port registers apart, as the plan
asks, so that each stands at its own edge.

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
