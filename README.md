# Tomball-FDB

Tomball-FDB is one slice of a switch ASIC's MAC address table. It serves the four pipes of one half
of a 3.2 Tb/s switch: each pipe has its own lookup replica (`fdb_replica`, placed four times), and a
central engine (`fdb_central`) keeps the master copy, learns new entries and broadcasts every change
to the replicas in a reserved update slot. A slice holds 256 buckets of eight ways plus 512 shared
overflow entries, in eleven SRAMs per partition (55 in all). The top (`fdb_top`) holds the key and
result stations, the register ring node and the ring-to-core crossing. The design is hierarchical in
ASAP7 at 1.25 GHz, RTL in SystemVerilog, layout with OpenROAD-flow-scripts and our own Tcl hooks.

![fdb_top after placement: rep0 and rep1 west, the central strip, rep2 and rep3 east, stations in the channels](runs/fdb_top_place.png)

The specification is doc/spec.rst, the ports and registers doc/interface.rst, the review table
doc/design_review.rst and the integration notes doc/integration.rst.

## Targets and measured results

Each figure's run record in runs/ names the commit that it comes from; the bench figures are those of CI on this landing. Placement figures are at SS
(0.63 V, 100 C) with ideal clocks, placement parasitics, 24 ps setup uncertainty, 5% derates on
cells and nets and 10% on the SRAMs; the SRAMs have a typical-only model, so every timing figure
here is an estimate.

| Target (Tomball-FDB requirements, Targets) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lookup rate per pipe | at least 1,190 M/s | 1,210.9 M/s | bench test=workload |
| Key-to-result latency | at most 11 cycles, equal on all pipes | 9 cycles, spread 0 | bench, every run |
| Setup at SS, placed, fdb_replica | slack at least -40 ps at placement | +37.4 ps | runs/fdb_partitions_place_abstract.rst |
| Setup at SS, placed, fdb_central | slack at least -40 ps at placement | +74.3 ps | runs/fdb_central_place_keep.rst |
| Setup at SS, placed, fdb_top | slack at least -40 ps at placement | +9.8 ps, on the partitions' placed abstracts | runs/fdb_top_place.rst |
| Setup and hold, every mode, SS and FF, per partition and flat | met after routing | not measured: nothing is routed | open |
| H-tree tap arrival spread | at most 20 ps | not built | open |
| Insertion delay, skew across the hierarchy | at most 595 ps, 100 ps | not built | open |
| Hold buffers | under 10% of standard-cell area | not built (hold is repaired after the tree) | open |
| SLVT share | at most 28% of cells | replica 9.5%, central 6.2%, top 10.8% | placement runs |
| Static IR drop per rail, end to end | at most 3% (2% top, 1% partition) | not run | open |
| Bench at every level | passes | 12 of 12 runs pass at fdb_top, fdb_replica, fdb_central | CI |
| Mutants (sign-off bars 26 of 30, 14 of 20) | met | top 29 and 16, replica 27 and 20, central 28 and 17 | CI, at 54840f6 |

Cell counts, at the first synthesis and after placement (taps and end caps not counted), against the plan:

| Level | Planned | First synthesis | Placed |
| --- | --- | --- | --- |
| fdb_replica (x4) | 21,000 | 13,065 | 14,149 |
| fdb_central | 23,000 | 28,117 | 27,945 |
| fdb_top (own cells) | 10,000 | 5,176 | 5,944 |
| all | 117,000 | 85,553 | 90,485 |

LEARN_FILTER_ENTRIES is 32, the largest accepted value, since it comes nearest 21,000 cells a
replica: a generic Yosys synthesis of the replica gives 15,992 cells at 32 entries and 11,578 at 16.
The design stays below the planned size with that setting, mainly because the replica is smaller
than planned (the top holds few stations and the replica's logic is lean); no logic was added to
reach a size.

## Status

Not signed off. No level has a clock tree, routing or GDS yet, so `signoff run` has been run only
with `--only lock,design,bench,mutants` and `--early`, both of which pass at every level.

Closed: the specification and interface documents, the reference model and its vectors, the two
Murphi models (`make model`, no error found with the plan's rules; a counterexample with the flush
walk lock off), the whole RTL, the self-checking testbench with its twelve runs, the mutant bars
at every level, the four-state check in Icarus, constraints by mode at every level, and every level
placed at 0.8 ns on a designed floorplan.

Open:
- clock trees (the scripted H-tree), routing, hand-off views, flat timing and every layout check;
- the top's station fences, which make detailed placement fail, so the stations are placed freely;
- hold at FF, which is not repaired before the clock tree (about -50 ps with ideal clocks);
- the IR-drop shares: sign-off cannot tighten the locked 3% per level, and the summing script is
  not written (signoff/pending);
- the ring node address, which gives the 16 instances of a chip only a half strap to tell them apart
  (doc/design_review.rst, R5);
- a refresh bound that does not hold while a flush or heavy learning takes every slot (R6).

## Tools

The project needs, as installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog, Python 3 and GNU make. `make model` also needs Debian's
rumur. Nothing else is fetched.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks that CI runs (`.ci/run`): signoff lock, design, bench and mutants at every level, the flow through global placement of fdb_replica with its checks, early sign-off at every level, the model's self-test and the four-state check |
| `make place` | both partitions, their abstracts and the top through placement |
| `make model` | the two Murphi models of the update protocol (about ten minutes, mostly C compilation) |
| `make cases` | the test vectors in tests/cases from the reference model |

`build/` holds every result and is not committed. Run records are in runs/.
