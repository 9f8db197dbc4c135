# Tomball-FDB

Tomball-FDB is one slice of a switch ASIC's MAC address table. It serves the four pipes of one half
of a 3.2 Tb/s switch: each pipe has its own lookup replica (`fdb_replica`, placed four times), and a
central engine (`fdb_central`) keeps the master copy, learns new entries and broadcasts every change
to the replicas in a reserved update slot. A slice holds 256 buckets of eight ways plus 512 shared
overflow entries, in eleven SRAMs per partition (55 in all). The top (`fdb_top`) holds the key and
result stations, the register ring node and the ring-to-core crossing. The design is hierarchical in
ASAP7 at 1.25 GHz, RTL in SystemVerilog, layout with OpenROAD-flow-scripts and our own Tcl hooks.

![fdb_top routed (first pass): four replicas in two columns, the central engine in the strip between them, metal M3 to M7](runs/fdb_top_routed.png)

The routed replica is in runs/fdb_replica_routed.png, the routed engine in runs/fdb_central_routed.png
and the placed top in runs/fdb_top_place.png.

The specification is doc/spec.rst, the ports and registers doc/interface.rst, the review table
doc/design_review.rst and the integration notes doc/integration.rst.

## Targets and measured results

Figures name their run record in runs/, which names the commit. Timing figures are sign-off's, at
SS (0.63 V, 100 C) and FF with extracted parasitics, 5% derates on cells and nets and 10% on the
SRAMs. The SRAMs have a typical-only model, so every timing figure is an estimate. The top is in its
first routed pass, built on the partitions' first pass; the partitions' figures are from their
second pass where it is valid (the engine), and the replica's second pass is invalid (an SRAM on a
gated clock, since fixed), so its first-pass figures stand beside the second.

| Target (Tomball-FDB requirements, Targets) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lookup rate per pipe | at least 1,190 M/s | 1,210.9 M/s | bench test=workload |
| Key-to-result latency | at most 11 cycles, equal on all pipes | 9 cycles, spread 0 | bench, every run |
| Setup, every mode, SS, fdb_replica | slack at least 0 | -0.8 ps, 1 endpoint (first pass); -1.5 ps, 2 endpoints (second) | runs/fdb_partitions_routed.rst |
| Hold, every mode, FF, fdb_replica | slack at least 0 | -17.6 ps, 77 input ports (first pass); -17.1 ps, 57 (second) | runs/fdb_partitions_routed.rst |
| Setup, every mode, SS, fdb_central | slack at least 0 | -12.2 ps, 2 endpoints (second pass) | runs/fdb_partitions_routed.rst |
| Hold, every mode, FF, fdb_central | slack at least 0 | -12.9 ps, 98 input ports; output hold -1.0 ps (second pass) | runs/fdb_partitions_routed.rst |
| Setup and hold, fdb_top (sign-off, partition views) | slack at least 0 | setup -923.3 ps at SS, hold -378.1 ps at FF | runs/fdb_top_routed.rst |
| Setup and hold, flat across both levels | slack at least 0 | func setup -1,085.7 ps at SS and -674.1 ps at FF; hold -375.0 and -387.3 ps; shift setup met (-262.7 and -58.8 ps func setup at SS and FF, hold met, estimated on the second pass's global route) | runs/fdb_top_routed.rst |
| H-tree tap arrival spread | at most 20 ps at SS and FF | 146.3 ps at SS, 126.5 ps at FF (37.0 and 19.2 ps estimated after the second pass's tree) | runs/fdb_top_routed.rst |
| Insertion delay, skew across the hierarchy | at most 595 ps, 100 ps | 1,179.1 and 764.8 ps at SS, 928.0 and 659.1 ps at FF (527.8 and 115.7 ps at SS estimated after the second pass's tree) | runs/fdb_top_routed.rst |
| Partitions' mean insertion | within 15 ps | 21 ps apart at SS, 4.5 ps at FF (second pass: replica 221.7 and 135.9 ps, engine 200.3 and 131.4 ps) | runs/fdb_partitions_routed.rst |
| Hold buffers | under 10% of standard-cell area | replica 11.03% (10.62% first pass), central 5.24%, top 7.09% | scripts/check_targets.tcl |
| SLVT share | at most 28% of cells | replica 8.34%, central 11.00%, top 9.78% | scripts/check_targets.tcl |
| Static IR drop per rail, end to end | at most 3% (2% top, 1% partition) | VDD 4.43% (top 3.95% + replica 0.47%), VSS 4.44% (top 4.00% + replica 0.45%) | scripts/ir_sum.py |
| Clock slew at TT | at most 60 ps | partitions met (second pass); top 491.1 ps at 119 station clock pins | runs/fdb_top_routed.rst |
| Data slew and capacitance | Liberty's limits | engine 95 pins over (one net of 95 loads); top 918 pins over slew, 129 over capacitance | runs/fdb_top_routed.rst |
| DRC and LVS | clean | partitions pass; the top passes LVS and fails DRC on V6 spacing in its grid's via stacks (21,528) | sign-off |
| Bench, gate-level simulation, equivalence, crossings | pass | pass at the engine and the top (crossings after listing them), and at the replica's first pass | sign-off |
| Coverage | 90% of lines and branches | replica 100 and 100%, central 97.0 and 97.2%, top 97.7 and 98.1% | sign-off coverage |
| Mutants (sign-off bars 26 of 30, 14 of 20) | met | met at every level | sign-off and CI |
| Scan shift through every chain | passes | top (chains of 5,016 to 5,020, 1,483 and 241 flops), replica and central pass | tests/scan_shift |

Cell counts against the plan (taps, fill and decap not counted):

| Level | Planned | First synthesis | Routed |
| --- | --- | --- | --- |
| fdb_replica (x4) | 21,000 | 13,065 | 18,356 (first pass), 18,266 (second) |
| fdb_central | 23,000 | 28,117 | 30,857 (first pass), 30,353 (second) |
| fdb_top (own cells) | 10,000 | 5,176 | 7,621 |
| all | 117,000 | 85,553 | 111,902 (first pass) |

LEARN_FILTER_ENTRIES is 32, the largest accepted value, since it comes nearest 21,000 cells a
replica: a generic Yosys synthesis of the replica gives 15,992 cells at 32 entries and 11,578 at 16.
The design stays below the planned size with that setting, mainly because the replica is smaller
than planned; no logic was added to reach a size.

## Status

Not signed off. Every level is routed to GDS, and `signoff run` has run at every level in both
modes and all corners:

- fdb_replica: first pass SIGNOFF OPEN (every miss pending). Its second pass is invalid: one SRAM
  clock pin hung from a clock-gated leaf, which sign-off's equivalence, RTL and gate-level checks
  caught; the flow now takes only ungated leaves (053a34b), and the replica has not been rebuilt.
- fdb_central: second pass SIGNOFF FAIL against the first pass's pending rows and record. Its
  misses are input-port slack (setup -12.2 ps, hold -12.9 ps), one output hold of -1.0 ps and the
  slew on one net of 95 loads, now pending; the first pass's clock slew and M4 spacing misses are
  gone.
- fdb_top: first pass SIGNOFF FAIL: slack, clocks, electrical, IR and DRC (V6 spacing in its own
  grid); its crossings were unlisted in that run and pass since (--only crossings). LVS, routing,
  bench, gate-level simulation, equivalence, coverage and mutants pass.

Flat timing, the clock report, the IR sum, the hold-buffer and SLVT script and the scan shift
simulation ran on the routed top (runs/fdb_top_routed.rst). The scan links between partitions have
a setup-only false path in functional mode, proved by tests/scan_links. `make signoff` ran from a
clean clone through both partitions; it was stopped in the top's detailed route, so it has no
result yet.

Open, with their causes in the run records:
- the top's clock: the tree builder had moved the station roots away from their taps (fixed in
  post_cts.tcl, not yet routed), the east taps arrive 139 to 146 ps after the west ones after
  extraction (cause not found), and station skew follows from both;
- nets that must go round the central strip come out of global routing unbuffered, and the core
  reset's fanout reaches the far stations late; repair on a first global route did not help;
- input-port hold in each partition: the port registers are clocked up to 30 ps from the budget's
  reference register, so no delay cell fits between the hold and setup limits;
- the replica's hold buffers at 11.03% of its cell area, and the engine's one net of 95 loads;
- the top's IR drop (3.95% and 4.00% against its 2% share) and the V6 spacing in its via stacks;
- the IR-drop shares: sign-off cannot tighten the locked 3% per level (pending ir_shares);
- the top's station fences, which make detailed placement fail, so the stations are placed freely;
- the ring node address (doc/design_review.rst, R5) and the refresh bound under a flush (R6);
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
| `make signoff` | every level from a clean checkout to GDS and the hand-off views in build/views/, then `signoff run` at every level, flat timing, the clock report, the target scripts, the scan-link proof and the scan shift simulation (hours; build/signoff/summary.txt) |
| `make views` | the same layouts and hand-off views without the checks |
| `make place` | both partitions, their abstracts and the top through placement |
| `make model` | the two Murphi models of the update protocol (about ten minutes, mostly C compilation) |
| `make cases` | the test vectors in tests/cases from the reference model |
| `make -C tests/scan_links` | the proof obligations of the top's scan-link exception on the partitions' final netlists, and the two bad inputs that it must refuse |

`build/` holds every result and is not committed. Run records are in runs/.
