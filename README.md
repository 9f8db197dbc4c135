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
of the top). The routed top of make signoff at bcf1c36 is in runs/fdb_top_routed.png, the routed
replica in runs/fdb_replica_routed.png and the routed engine in runs/fdb_central_routed.png.

The specification is doc/spec.rst, the ports and registers doc/interface.rst, the review table
doc/design_review.rst and the integration notes doc/integration.rst.

## Targets and measured results

Figures name their run record in runs/, which names the commit. Timing figures are sign-off's, at
SS (0.63 V, 100 C) and FF with extracted parasitics, 5% derates on cells and nets and 10% on the
SRAMs. The SRAMs have a typical-only model, so every timing figure is an estimate. Every figure in
the table comes from one `make signoff` in a clean clone at bcf1c36 (2026-12-26, 3 h 46 min,
runs/fdb_partitions_routed.rst "Fourth pass" and runs/fdb_top_routed.rst "Second routed top"),
unless it names another run.

| Target (Tomball-FDB requirements, Targets) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lookup rate per pipe | at least 1,190 M/s | 1,210.9 M/s | bench test=workload |
| Key-to-result latency | at most 11 cycles, equal on all pipes | 9 cycles, spread 0 | bench, every run |
| Setup, every mode, SS, fdb_replica | slack at least 0 | -3.1 ps, 1 endpoint | runs/fdb_partitions_routed.rst |
| Hold, every mode, FF, fdb_replica | slack at least 0 | -17.7 ps, 56 input ports | runs/fdb_partitions_routed.rst |
| Setup, every mode, SS, fdb_central | slack at least 0 | -7.4 ps, 1 endpoint | runs/fdb_partitions_routed.rst |
| Hold, every mode, FF, fdb_central | slack at least 0 | -11.8 ps, 97 input ports; output hold met | runs/fdb_partitions_routed.rst |
| Setup and hold, fdb_top (sign-off, partition views) | slack at least 0 | setup -294.9 ps at SS (319 endpoints, the pipe 2 and 3 key stations), hold -27.2 ps at FF (11 endpoints); output setup -131.9 ps (lk_hold); shift setup -20.7 ps (a max-delay path) | runs/fdb_top_routed.rst |
| Setup and hold, flat across both levels | slack at least 0 | func setup -389.1 ps at SS (567 endpoints; learn links into the engine and the update bus into rep0 and rep1) and -188.5 ps at FF; hold met at SS, -29.5 ps at FF; shift setup -20.7 ps at SS | runs/fdb_top_routed.rst |
| H-tree tap arrival spread | at most 20 ps at SS and FF | 26.6 ps at SS, 12.1 ps at FF | runs/fdb_top_routed.rst |
| Insertion delay, skew across the hierarchy | at most 595 ps, 100 ps | 547.7 and 156.0 ps at SS, 378.4 and 120.7 ps at FF | runs/fdb_top_routed.rst |
| Partitions' mean insertion (architecture's clock plan) | within 15 ps | 14.7 ps apart at SS, 14.3 ps at FF with the top's tree (views alone: replica 223.4 and 137.6 ps, engine 199.3 and 129.3 ps) | runs/fdb_top_routed.rst |
| Station trees against their partition (architecture's clock plan) | within 20 ps | up to 55.2 ps at SS, 39.0 ps at FF | runs/fdb_top_routed.rst |
| Hold buffers | under 10% of standard-cell area | replica 10.93%, central 5.15%, top 5.11% | scripts/check_targets.tcl |
| SLVT share | at most 28% of cells | replica 8.31%, central 11.03%, top 11.68% | scripts/check_targets.tcl |
| Static IR drop per rail, end to end | at most 3% (2% top, 1% partition) | VDD 4.56% (sign-off's top 3.94% + replica 0.62%), VSS 5.12% (top 4.15% + replica 0.97%); with the stand-in for the top's figure (scripts/ir_top.tcl, see Status) 1.97% and 1.86% (top 1.35% and 0.89%) | scripts/ir_sum.py, scripts/ir_top.tcl |
| Clock slew at TT | at most 60 ps | partitions met; top 220.3 ps at 2 clock pins of the pipe 0 west result crossing station | runs/fdb_top_routed.rst |
| Data slew and capacitance | Liberty's limits | partitions met; top: 172 pins over slew at SS (worst 1.049 ns, the pipe 3 key station's port nets), capacitance met | runs/fdb_top_routed.rst |
| DRC and LVS | clean | partitions pass; top DRC passes (the V6 spacing is gone); top LVS and routing fail on 4 shorts and 1 spacing marker that the detailed router left in the west middle channel's pin field | sign-off |
| Bench, gate-level simulation, equivalence, crossings | pass | pass at every level, but the top's crossings: the ring node's reset crossing lost its name when synthesis merged core_rst_n into the stations' reset registers (RTL kept apart at fec92d7, not yet rebuilt) | sign-off |
| Coverage | 90% of lines and branches | replica 100 and 100%, central 97.0 and 97.2%, top 97.8 and 98.1% | sign-off coverage |
| Mutants (sign-off bars 26 of 30, 14 of 20) | met | met at every level | sign-off and CI |
| Scan shift through every chain | passes | top (chains of 4,985 to 4,989, 1,512 and 241 flops), replica and central pass | tests/scan_shift |

Cell counts against the plan (taps, fill and decap not counted):

| Level | Planned | First synthesis | Routed |
| --- | --- | --- | --- |
| fdb_replica (x4) | 21,000 | 13,065 | 18,356 (first pass), 18,288 (fourth) |
| fdb_central | 23,000 | 28,117 | 30,857 (first pass), 30,465 (third and fourth) |
| fdb_top (own cells) | 10,000 | 5,176 | 7,621 (first pass), 8,274 (second) |
| all | 117,000 | 85,553 | 111,902 (first pass), 111,891 (make signoff at bcf1c36) |

LEARN_FILTER_ENTRIES is 32, the largest accepted value, since it comes nearest 21,000 cells a
replica: a generic Yosys synthesis of the replica gives 15,992 cells at 32 entries and 11,578 at 16.
The design stays below the planned size with that setting, mainly because the replica is smaller
than planned; no logic was added to reach a size.

## Status

Not signed off. The last full `make signoff` ran in a clean clone at bcf1c36 (2026-12-26, 3 h 46 min
on 14 threads; 9 steps pass, 5 fail), and the table above gives its figures. At that run
fdb_replica and fdb_central read SIGNOFF OPEN and fdb_top SIGNOFF FAIL, and OPEN with its pending
rows brought up to date (runs/fdb_partitions_routed.rst "Fourth pass", runs/fdb_top_routed.rst
"Second routed top").

Since that run, and not yet rebuilt in one `make signoff`:

- RTL after freeze, with its tests: the ring node address holds a three-bit ``slice_number`` strap
  (review row R5, test=ring at slice 5 with frames for the other slices), ``lk_hold`` has a port
  register of its own, refresh takes one slot period in eight when other records fill them, which
  bounds the repair of a replica upset at 22,528 slot periods (R6, test=flush prints 165 under
  load), every counter keeps an event that meets its clearing write, and the interface states which
  of two bad hop entries a command rewrites (runs/fdb_rtl_batch.rst, runs/fdb_rtl_central_batch.rst).
  A review pass of the changed documents found eight faults (doc/design_review.rst, R8 to R15):
  R12 and R15 are closed, the rest are open with their proposed fixes.
- Testbench: the reset cases of the requirements (doc/interface.rst, Reset tests) and checks that
  catch surviving mutants (runs/fdb_central_mutants.rst; engine 29 of 30, replica 28 of 30).
- Partitions: budgets derived per link from the routed top's wires, port registers and buffers at
  their pins, lockup latches at the chain ends (runs/fdb_partitions_budgets.rst, flow of 2caa7bc). At global route the
  replica reads -3.1 ps and the engine -3.5 ps, with hold buffers at 9.56% and 3.33% of cell area
  (10.93% and 5.15% at bcf1c36).
- Top, third pass, tried on bcf1c36's partitions with the top's flow of feaebeb and the RTL of c330200
  (runs/fdb_top_routed.rst, "Third pass" and "Third
  routed top"): the stations are placed by script on their channel routes, no cell stands under the
  grid's via stacks, every station has a clock root of its own and the H-tree's branches are placed
  by estimated delay. The detailed router ends clean after 7 iterations (5 markers at bcf1c36), and
  `signoff run` on that top passes routing, crossings, port skew, output setup, shift setup and the
  grid. Its misses: setup -186.9 ps at SS on the learn links into the engine (the old partition
  budgets), ``half`` -21.5 ps at TT, one scan link's hold -14.8 ps at FF, clock slew at 160 pins
  (the replicas' register bus stations, spread by the placer), data slew at 66 pins. DRC passes; LVS
  passes once the fill stage takes the keep-outs away before the fillers go in (with them, 1,261
  n-well pieces had no tap). Its clock report: tap spread 11.4 ps (met), skew 128.3 ps, the
  partitions' means 40.2 ps apart (the engine's own tree is shorter), stations up to 45.6 ps off.
- The route ECO runs as the last step of the top's detailed route stage, and eco/README.rst writes
  down how an ECO on a frozen database is kept apart from the released design (`make eco`, with an
  example hold fix on the replica of bcf1c36: one delay cell takes its slot register from -17.7 to
  +8.7 ps of hold, but the router rewired 155 nets and three ports that met hold by under 0.2 ps now
  miss, so its own sign-off run reads FAIL (runs/eco_example.rst)).
- Hand-off: `make views` writes stand-alone SDCs with the resolved I/O clock latencies, the budgets
  as SDC, SPEF per corner and the H-tree script, and checks every view (doc/integration.rst,
  Hand-off views). It was tried on bcf1c36's build, not yet run end to end.
- The bump feed points for sign-off's IR run were written again from the current floorplan (the
  committed file was from an earlier die width).

The scan links between partitions have a setup-only false path in functional mode, proved by
tests/scan_links.

Open, with their causes in the run records:
- one full `make signoff` with all of the above;
- the learn links and the update bus between the partitions, in flat timing -401.0 ps at SS on the
  third routed top with the old partition budgets; the new budgets are not yet under a top;
- the engine's own tree is shorter than a replica's, so the partitions' means are 40.2 ps apart and
  the skew across the hierarchy 128.3 ps; it should be built to the replicas' insertion;
- the replicas' register bus stations need compact places away from the east middle channel's mouth
  (clock slew, station offsets);
- synthesis merges each pair of the engine's update port registers (``upd_west_o[k]`` and
  ``upd_east_o[k]`` carry one bit), so one pin of each bit is served from the far side of the strip
  (runs/fdb_partitions_budgets.rst);
- review rows R8 to R11, R13 and R14 (doc/design_review.rst), and the counter rule tested for the
  replica's counters only: the documents give no port cycle for an event or a write of the engine's
  or the ring node's counters, and no port input makes a replica count RECORD_ERRORS.

RTL freeze: the RTL is frozen at d700caf, the last RTL change (the top threads scan chains 0 to 3
through the partitions). From then on an RTL change needs a reason from a report, a review or a
failing test, recorded in runs/. Coverage is part of CI from the freeze. One change since, at
f9f48ec, on the top's global-route timing report (runs/fdb_top_routed.rst): each station takes the
core reset through a register of its own, and the ``half`` strap reaches the partitions through two
registers. A second on the top's sign-off crossings report of make signoff at bcf1c36: the
``core_rst_n`` register is kept (``keep``), since synthesis had merged it into the stations' reset
registers and the ring node's reset crossing had lost its name (not yet rebuilt). A third, on the
same run's output setup miss at ``lk_hold`` and on review row R5 (runs/fdb_rtl_batch.rst):
``lk_hold`` is driven by a port register of its own (``lk_hold_port_q``), and a static
``slice_number[2:0]`` strap joins ``half`` in the ring node address. A fourth on review row R6 and
the interface's open points (runs/fdb_rtl_central_batch.rst): the engine gives every eighth slot
period to a refresh when other records fill them, and its counters keep an event that meets a
clearing write. Neither is rebuilt yet.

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
