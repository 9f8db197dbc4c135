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
SRAMs. The SRAMs have a typical-only model, so every timing figure is an estimate. The partitions'
figures are from their third pass (``make signoff`` in a clean clone at 0a75146); the top's are
from its first routed pass, built on the partitions' first pass, since the top on the third pass's
partitions has not finished detailed routing yet (runs/fdb_top_routed.rst). The replica's flow
has since spread its south-edge pins over 140 um, which its third pass did not have.

| Target (Tomball-FDB requirements, Targets) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lookup rate per pipe | at least 1,190 M/s | 1,210.9 M/s | bench test=workload |
| Key-to-result latency | at most 11 cycles, equal on all pipes | 9 cycles, spread 0 | bench, every run |
| Setup, every mode, SS, fdb_replica | slack at least 0 | -3.6 ps, 4 endpoints (third pass) | runs/fdb_partitions_routed.rst |
| Hold, every mode, FF, fdb_replica | slack at least 0 | -17.5 ps, 43 input ports (third pass) | runs/fdb_partitions_routed.rst |
| Setup, every mode, SS, fdb_central | slack at least 0 | -7.4 ps, 1 endpoint (third pass) | runs/fdb_partitions_routed.rst |
| Hold, every mode, FF, fdb_central | slack at least 0 | -11.8 ps, 97 input ports; output hold met (third pass) | runs/fdb_partitions_routed.rst |
| Setup and hold, fdb_top (sign-off, partition views) | slack at least 0 | setup -923.3 ps at SS, hold -378.1 ps at FF | runs/fdb_top_routed.rst |
| Setup and hold, flat across both levels | slack at least 0 | func setup -1,085.7 ps at SS and -674.1 ps at FF; hold -375.0 and -387.3 ps; shift setup met (-262.7 and -58.8 ps func setup at SS and FF, hold met, estimated on the second pass's global route) | runs/fdb_top_routed.rst |
| H-tree tap arrival spread | at most 20 ps at SS and FF | 146.3 ps at SS, 126.5 ps at FF (37.0 and 19.2 ps estimated after the second pass's tree); the east taps' extra delay came from a repeater that the tree builder put on the root net, now prevented (not yet routed) | runs/fdb_top_routed.rst |
| Insertion delay, skew across the hierarchy | at most 595 ps, 100 ps | 1,179.1 and 764.8 ps at SS, 928.0 and 659.1 ps at FF (527.8 and 115.7 ps at SS estimated after the second pass's tree) | runs/fdb_top_routed.rst |
| Partitions' mean insertion | within 15 ps | 20.5 ps apart at SS, 5.2 ps at FF (third pass: replica 219.8 and 134.5 ps, engine 199.3 and 129.3 ps) | runs/fdb_partitions_routed.rst |
| Hold buffers | under 10% of standard-cell area | replica 10.88% (third pass), central 5.15% (third pass), top 7.09% (first pass) | scripts/check_targets.tcl |
| SLVT share | at most 28% of cells | replica 8.45%, central 11.03% (third pass), top 9.78% (first pass) | scripts/check_targets.tcl |
| Static IR drop per rail, end to end | at most 3% (2% top, 1% partition) | VDD 4.43% (sign-off's top 3.95% + replica 0.47%), VSS 4.44% (top 4.00% + replica 0.45%); with the stand-in for the top's figure (scripts/ir_top.tcl, see Status) 1.66% and 1.40% (top 1.18% and 0.95%) | scripts/ir_sum.py, scripts/ir_top.tcl, first routed top |
| Clock slew at TT | at most 60 ps | partitions met (third pass); top 491.1 ps at 119 station clock pins (first pass) | runs/fdb_top_routed.rst |
| Data slew and capacitance | Liberty's limits | partitions met (third pass; the engine's net of 95 loads is split); top 918 pins over slew, 129 over capacitance (first pass) | runs/fdb_top_routed.rst |
| DRC and LVS | clean | partitions pass (third pass); the top passes LVS and fails DRC on V6 spacing in its grid's via stacks (21,528, first pass; the stacks now have a 78 nm cut pitch, not yet checked by sign-off) | sign-off |
| Bench, gate-level simulation, equivalence, crossings | pass | pass at both partitions (third pass) and at the top (crossings after listing them) | sign-off |
| Coverage | 90% of lines and branches | replica 100 and 100%, central 97.0 and 97.2%, top 97.7 and 98.1% | sign-off coverage |
| Mutants (sign-off bars 26 of 30, 14 of 20) | met | met at every level | sign-off and CI |
| Scan shift through every chain | passes | top (chains of 5,016 to 5,020, 1,483 and 241 flops), replica and central pass | tests/scan_shift |

Cell counts against the plan (taps, fill and decap not counted):

| Level | Planned | First synthesis | Routed |
| --- | --- | --- | --- |
| fdb_replica (x4) | 21,000 | 13,065 | 18,356 (first pass), 18,243 (third) |
| fdb_central | 23,000 | 28,117 | 30,857 (first pass), 30,465 (third) |
| fdb_top (own cells) | 10,000 | 5,176 | 7,621 |
| all | 117,000 | 85,553 | 111,902 (first pass) |

LEARN_FILTER_ENTRIES is 32, the largest accepted value, since it comes nearest 21,000 cells a
replica: a generic Yosys synthesis of the replica gives 15,992 cells at 32 entries and 11,578 at 16.
The design stays below the planned size with that setting, mainly because the replica is smaller
than planned; no logic was added to reach a size.

## Status

Not signed off. Every level is routed to GDS, and `signoff run` has run at every level in both
modes and all corners:

- fdb_replica: third pass SIGNOFF OPEN: every miss is pending (input-port hold -17.5 ps, setup
  -3.6 ps); 25 checks pass, equivalence and gate-level simulation among them.
- fdb_central: third pass SIGNOFF OPEN: every miss is pending (input-port hold -11.8 ps, setup
  -7.4 ps on one endpoint); the slew of the net of 95 loads and the output hold are gone. The run
  in make signoff read FAIL on the eight pending rows of those two, which were then removed, and the
  run again on the same layout read OPEN.
- fdb_top: first pass SIGNOFF FAIL: slack, clocks, electrical, IR and DRC (V6 spacing in its own
  grid); its crossings were unlisted in that run and pass since (--only crossings). LVS, routing,
  bench, gate-level simulation, equivalence, coverage and mutants pass. The top on the third pass's
  partitions passes global routing with the channel repeaters (now the default) and a layer
  adjustment of 0.05; its detailed route was stopped at the fourteenth iteration with 307 markers in
  the middle channels, after 3 h 45 min (runs/fdb_top_routed.rst).

`make signoff` ran in a clean clone at 0a75146 and built both partitions to GDS and views (16:01 to
17:25, seven threads a partition); the top's build stopped at global routing, and the flow's top
changes since are trials towards it. The top's detailed route has since taken more than 3 h 45 min
without ending (single worker boxes in the middle channels ran up to 18 minutes an iteration), so
the command has not run to the end from a clean checkout (pending make_signoff).

The command's top-level IR figure counts the partitions as one current sink on their M6 supply
pins, led along those 0.288 um pins to one node on each; with the pins given no resistance the same
analysis reads 0.31% in place of 3.93%. Its two rows are pending with a reason that starts with
"tool:", and scripts/ir_top.tcl stands in: the top's grid from the bumps to the partition pins,
each partition drawing its own run's power, the pins without resistance. It reads 1.18% (VDD) and
0.95% (VSS) on the first routed top against the top's 2% share, and fails with one bump's feed
points alone (41.9%; `make -f scripts/timing.mk ir-top ir-top-fails`).

Flat timing, the clock report, the IR sum, the hold-buffer and SLVT script and the scan shift
simulation ran on the first routed top (runs/fdb_top_routed.rst). The scan links between partitions
have a setup-only false path in functional mode, proved by tests/scan_links.

Open, with their causes in the run records:
- the top's detailed route on the third pass's partitions converges slowly in the middle channels,
  where about 300 pins of each replica face the other replica's within 41 um and the engine's
  update and learn links turn in; it has not ended yet. The replica's south-edge pins now spread
  over 140 um of the edge in place of 80: in a trial the replica met timing as before, and the top's
  router had 269 markers after three iterations against 758 (not yet in a whole run);
- the top's setup at global route: -253 ps (total -9.4 ns, hold met) after the two RTL changes
  below; the worst paths are the pipe 2 and 3 key stations, which wirelength places east of the
  strip, far from their key pins, and the learn links into the engine. Four ways of holding the
  stations in their channels were tried and none is kept (runs/fdb_top_routed.rst);
- the top's clock: the east taps' 139 to 146 ps came from a repeater that the tree builder put on
  the H-tree's root net (now prevented), not yet routed;
- input-port hold in each partition: the port registers are clocked up to 30 ps from the budget's
  reference register, so no delay cell fits between the hold and setup limits;
- the replica's hold buffers at 10.88% of its cell area;
- the V6 spacing in the top grid's via stacks (now at a 78 nm cut pitch, not yet checked by
  sign-off);
- the IR-drop shares: sign-off cannot tighten the locked 3% per level (pending ir_shares);
- the ring node address (doc/design_review.rst, R5) and the refresh bound under a flush (R6);
- two behaviours that the documents leave open and no test covers: whether an engine counter event
  in the same cycle as a clearing write is kept (the engine drops it, the replica and ring node keep
  it), and which of two bad hop entries WRITE_KEY or DELETE_KEY rewrites.

RTL freeze: the RTL is frozen at d700caf, the last RTL change (the top threads scan chains 0 to 3
through the partitions). From then on an RTL change needs a reason from a report, a review or a
failing test, recorded in runs/. Coverage is part of CI from the freeze. One change since, at
f9f48ec, on the top's global-route timing report (runs/fdb_top_routed.rst): each station takes the
core reset through a register of its own, and the ``half`` strap reaches the partitions through two
registers. A second on the top's sign-off crossings report of make signoff at bcf1c36: the
``core_rst_n`` register is kept (``keep``), since synthesis had merged it into the stations' reset
registers and the ring node's reset crossing had lost its name (not yet rebuilt).

## Tools

The project needs, as installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout (GDS merge and pictures), OpenSTA (`sta`, flat timing), Python 3 and GNU make. `make model` also needs Debian's
rumur. Nothing else is fetched.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks that CI runs (`.ci/run`): signoff lock, design, bench, mutants and coverage at every level, the flow through global placement of fdb_replica with its checks, early sign-off at every level, the model's self-test and the four-state check |
| `make signoff` | every level from a clean checkout to GDS and the hand-off views in build/views/, then `signoff run` at every level (the partitions' beside the top's build), flat timing, the clock report, the target scripts, the top's IR stand-in, the scan-link proof and the scan shift simulation (hours; build/signoff/summary.txt; `NUM_CORES=14` gives each partition seven) |
| `make views` | the same layouts and hand-off views without the checks |
| `make place` | both partitions, their abstracts and the top through placement |
| `make model` | the two Murphi models of the update protocol (about ten minutes, mostly C compilation) |
| `make cases` | the test vectors in tests/cases from the reference model |
| `make -C tests/scan_links` | the proof obligations of the top's scan-link exception on the partitions' final netlists, and the two bad inputs that it must refuse |

`build/` holds every result and is not committed. Run records are in runs/.
