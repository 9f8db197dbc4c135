# Tomball-FDB

Tomball-FDB is one slice of a switch ASIC's MAC address table. It serves the four pipes of one half
of a 3.2 Tb/s switch: each pipe has its own lookup replica (`fdb_replica`, placed four times), and a
central engine (`fdb_central`) keeps the master copy, learns new entries and broadcasts every change
to the replicas in a reserved update slot. A slice holds 256 buckets of eight ways plus 512 shared
overflow entries, in eleven SRAMs per partition (55 in all). The top (`fdb_top`) holds the key and
result stations, the register ring node and the ring-to-core crossing. The design is hierarchical in
ASAP7 at 1.25 GHz, RTL in SystemVerilog, layout with OpenROAD-flow-scripts and our own Tcl hooks.

![fdb_replica routed: way SRAMs in columns on both sides of the logic band](runs/fdb_replica_routed.png)

The top after placement is in runs/fdb_top_place.png and the routed engine in runs/fdb_central_routed.png.

The specification is doc/spec.rst, the ports and registers doc/interface.rst, the review table
doc/design_review.rst and the integration notes doc/integration.rst.

## Targets and measured results

Figures name their run record in runs/, which names the commit. Timing figures are sign-off's, at
SS (0.63 V, 100 C) and FF with extracted parasitics, 5% derates on cells and nets and 10% on the
SRAMs. The SRAMs have a typical-only model, so every timing figure is an estimate. This is the
first routed pass of every level.

| Target (Tomball-FDB requirements, Targets) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lookup rate per pipe | at least 1,190 M/s | 1,210.9 M/s | bench test=workload |
| Key-to-result latency | at most 11 cycles, equal on all pipes | 9 cycles, spread 0 | bench, every run |
| Setup, every mode, SS, fdb_replica | slack at least 0 | -0.8 ps (1 endpoint) | runs/fdb_partitions_routed.rst |
| Hold, every mode, FF, fdb_replica | slack at least 0 | -17.6 ps (77 input-port endpoints) | runs/fdb_partitions_routed.rst |
| Setup, every mode, SS, fdb_central | slack at least 0 | -13.9 ps (1 endpoint) | runs/fdb_partitions_routed.rst |
| Hold, every mode, FF, fdb_central | slack at least 0 | -14.7 ps (83 input-port endpoints) | runs/fdb_partitions_routed.rst |
| Setup and hold, flat across both levels | slack at least 0 | func setup -488.2 ps at SS, -28.1 ps at FF; hold +22.4 and +5.1 ps; shift met (top at global route, estimate) | runs/fdb_top_routed.rst |
| H-tree tap arrival spread | at most 20 ps at SS and FF | 26.2 ps at SS, 25.9 ps at FF (estimate) | runs/fdb_top_routed.rst |
| Insertion delay, skew across the hierarchy | at most 595 ps, 100 ps | 686.1 ps and 254.3 ps at SS, 500.1 and 213.5 ps at FF (estimate) | runs/fdb_top_routed.rst |
| Partitions' mean insertion | within 15 ps | 48 ps apart at SS, 16 ps at FF (replica 264.7 and 155.0 ps, engine 216.7 and 139.0 ps) | runs/fdb_partitions_routed.rst |
| Hold buffers | under 10% of standard-cell area | replica 10.62%, central 4.60%, top 7.09% (global route) | scripts/check_targets.tcl |
| SLVT share | at most 28% of cells | replica 8.08%, central 5.82%, top 9.78% (global route) | scripts/check_targets.tcl |
| Static IR drop per rail, end to end | at most 3% (2% top, 1% partition) | partitions 0.47% and 0.44% (replica), 0.39% and 0.44% (engine); the top's share is not run | scripts/ir_sum.py |
| Clock slew at TT | at most 60 ps | replica 82.3 ps (25 pins), central 87.9 ps (21 pins) | runs/fdb_partitions_routed.rst |
| DRC and LVS | clean | partitions pass; the top is not detail-routed | sign-off |
| Bench, gate-level simulation, equivalence, crossings | pass | pass at both partitions | sign-off |
| Coverage | 90% of lines and branches | replica 100 and 100%, central 97.0 and 97.2%, top 97.7 and 98.1% | sign-off coverage |
| Mutants (sign-off bars 26 of 30, 14 of 20) | met | met at every level | sign-off and CI |
| Scan shift through every chain | passes | replica (4 x 969 to 970 flops) and central (4 x 1,140) pass; top not run | tests/scan_shift |

Cell counts against the plan (taps, fill and decap not counted):

| Level | Planned | First synthesis | Routed |
| --- | --- | --- | --- |
| fdb_replica (x4) | 21,000 | 13,065 | 18,356 |
| fdb_central | 23,000 | 28,117 | 30,857 |
| fdb_top (own cells) | 10,000 | 5,176 | 7,621 (global route) |
| all | 117,000 | 85,553 | 111,902 |

LEARN_FILTER_ENTRIES is 32, the largest accepted value, since it comes nearest 21,000 cells a
replica: a generic Yosys synthesis of the replica gives 15,992 cells at 32 entries and 11,578 at 16.
The design stays below the planned size with that setting, mainly because the replica is smaller
than planned; no logic was added to reach a size.

## Status

Not signed off. Both partitions are routed to GDS, and their `signoff run` ends in SIGNOFF OPEN:
everything else passes (DRC, LVS, IR, bench, gate-level simulation, equivalence, crossings,
coverage and mutants), and the misses stand in signoff/pending with their figures. The top is
scanned, has its scripted H-tree and station trees, and is globally routed without overflow, but
its detailed route did not finish in this pass, so it has no GDS, hand-off views or full sign-off
run yet. Flat timing and the clock report ran on the top's global route with estimated top
parasitics (runs/fdb_top_routed.rst).

Open, with their causes in the run records:
- the partitions' mean insertion delays differ by 48 ps at SS, which makes most of the flat setup
  misses, the skew and the station offsets;
- SRAM clock pins on far leaves: clock slew at TT over 60 ps and about 100 ps of skew inside each
  partition;
- input-port hold at FF in each partition alone (-17.6 and -14.7 ps; met in flat timing), and the
  replica's hold buffers at 10.62% of its cell area;
- seven M4 spacing violations at the engine's stacked SRAMs;
- the tap spread (26 ps), insertion (686 ps) and skew (254 ps) of the top's clock;
- the IR-drop shares: sign-off cannot tighten the locked 3% per level, and scripts/ir_sum.py needs
  the top's run;
- the top's station fences, which make detailed placement fail, so the stations are placed freely;
- the ring node address (doc/design_review.rst, R5) and the refresh bound under a flush (R6).
- two behaviours that the documents leave open and no test covers: whether an engine counter event
  in the same cycle as a clearing write is kept (the engine drops it, the replica and ring node keep
  it), and which of two bad hop entries WRITE_KEY or DELETE_KEY rewrites.

RTL freeze: the RTL is frozen at d700caf, the last RTL change (the top threads scan chains 0 to 3
through the partitions). From then on an RTL change needs a reason from a report, a review or a
failing test, recorded in runs/. Coverage is part of CI from the freeze.

## Tools

The project needs, as installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout (GDS merge and pictures), OpenSTA (`sta`, flat timing), Python 3 and GNU make. `make model` also needs Debian's
rumur. Nothing else is fetched.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks that CI runs (`.ci/run`): signoff lock, design, bench, mutants and coverage at every level, the flow through global placement of fdb_replica with its checks, early sign-off at every level, the model's self-test and the four-state check |
| `make signoff` | every level from a clean checkout to GDS and the hand-off views in build/views/, then `signoff run` at every level, flat timing, the clock report, the target scripts and the scan shift simulation (hours; build/signoff/summary.txt) |
| `make views` | the same layouts and hand-off views without the checks |
| `make place` | both partitions, their abstracts and the top through placement |
| `make model` | the two Murphi models of the update protocol (about ten minutes, mostly C compilation) |
| `make cases` | the test vectors in tests/cases from the reference model |

`build/` holds every result and is not committed. Run records are in runs/.
