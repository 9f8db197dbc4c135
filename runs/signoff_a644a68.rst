make signoff at a644a68
=======================

``make signoff NUM_CORES=14`` ran in a clean clone of 604b41c with an empty build folder. The clone
was brought to a644a68 before the top's build began; the commits between change only the top's flow
scripts and signoff/pending, so the partitions were built from the same inputs either way. Against
a712444 the build changes these inputs:

- each partition places its port registers before scan stitching (5242db1);
- the partitions' repair ends 10 ps inside the period (604b41c, SETUP_SLACK_MARGIN);
- the top's global route hook sets the clock layers (c92b01d), legalizes every clock buffer of the
  station trees before they are measured and keeps them FIRM through repair (1d906a4), and repairs
  setup on a first global route to a 25 ps margin (bc6f28a);
- a station tree more than 15 ps late after the last clock-slew pass gives back delay buffers
  (e053a17).

Partitions
----------

Both partitions built side by side on seven threads each, both detailed routes ended with no
marker, and the whole partition build took 42 minutes to the routed layouts. The routed layouts
are in runs/fdb_replica_routed_a644a68.png and runs/fdb_central_routed_a644a68.png
(flow/gds_picture.py, M4 to M6 shown, every other layer hidden). The pending rows were
written from a reading of the routed layouts in OpenSTA, one corner a session with the flow's own
SDC, before the sign-off runs began. That reading found nothing at the replica and one output at
the engine, and sign-off found exactly that:

::

  SIGNOFF PASS fdb_replica: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  fail output_setup/func/SS: -0.001045 ns (at least 0), upd_west_o[30]$_DFF_P_/QN to upd_west_o[30]; 1 of 291 endpoints miss
  SIGNOFF OPEN fdb_central (not signed off): 26 passed; open: slack

======================== ===================== =====================
Figure (sign-off)        fdb_replica           fdb_central
======================== ===================== =====================
setup, func SS           +4.7 ps               -1.0 ps (one output)
hold, func FF            +8.0 ps               +5.0 ps
cell area                3,192.3 um2           4,423.2 um2
placed cells             18,438                31,322
IR drop (1%)             0.968% (VSS)          0.464% (VDD)
clock slew at TT         31.3 ps               33.7 ps
port skew at SS          37.5 ps               21.8 ps
insertion at SS (views)  225.7 ps              209.8 ps
coverage, lines/branches 100%, 100%            97.1%, 97.7%
mutants, all/control     93.3%, 100%           96.7%, 90%
======================== ===================== =====================

The replica is signed off. Its two misses at a712444 both came from repair ending at +0.1 ps on
estimated wires: with repair ending 10 ps inside the period, the update input upd_i[119] gets two
hold cells where it had three, and the learn outputs meet. The replica's drop of 0.968% is close to
its 1% share, on the SRAM clock buffers near the middle of the partition.

The engine's east update outputs, -16.3 ps at a712444, now meet, since stitching runs after the
port registers are placed. One west output misses by 1.0 ps: upd_west_o[30]'s port register is
clocked 5.9 ps after the register that the budget counts from, and the inverter after its QN drives
the port buffer over 10.8 ps of wire. The engine stays OPEN on that row.

Top flow before the build
-------------------------

The top's fixes were tried on the placed top of a712444 (its 3_place.odb, the clock tree step and a
global route run again), judged at global route, before the top's build of this run began.

At a712444 the post-tree repair ended with hold at +25.0 ps, but the report after its detailed
placement read -21.4 ps, on the scan link from g_bus[0].u_request into g_bus[1].u_request. That
placement moved a clock split buffer of the g_bus[1] request station 63 um out of the full channel
where the slew step had put it, so that station's registers were clocked up to 46 ps later than
repair had seen. The step now legalizes every clock buffer it adds before the tree is measured, and
keeps them FIRM through repair. The clock repeaters are made by odb, as the splits are, because
insert_buffer stopped with EST-0104 once the rounds legalized. The legalization of the first slew
round moved buffers up to 73.9 um, and the station rounds after it balanced against those places.

================================ ============= =============== =============
a712444 placement, after repair  hold (est.)   setup (est.)    hold buffers
================================ ============= =============== =============
before (a712444's own log)       -21.4 ps      +3.1 ps         140
clock buffers legal and FIRM     +25.0 ps      -1.5 ps         31
================================ ============= =============== =============

The final global route then read -40.9 ps of setup (register bus response into the master,
rsp_data_o[29]; the half strap, half_west_q to half_east_q) with hold at +11.5 ps. On the bus path
the launching station register is clocked late and the master's register early, and the 667 ps of
logic and channel repeaters between them cross the die. The top had no repair after global routing.
A repair on a first global route of its own (global_route.tcl) was tried twice:

======================================= =================== ================ ============
global route trial                      first route, after  final route      final hold
======================================= =================== ================ ============
no repair                               (none)              -40.9 ps         +11.5 ps
repair_timing, hold margin 25 ps        +0.3 ps             -31.2 ps         +8.1 ps
setup only, margin 20 ps                +20.2 ps            -3.2 ps          +11.8 ps
======================================= =================== ================ ============

With hold repaired again at global route, each key input port took a third HB4xp67 cell (117 ps at
SS), and the key stations missed setup by 14 to 25 ps after the final route. The flow now repairs
the design and setup only on that route, to a margin of 25 ps, for the 23 ps seen between the first
route and the final one.

The second clock-slew pass, after the station rounds, left four stations 22 to 76 ps after their
targets (partition_rst_n_q[4] at +75.5 ps), and the rounds only add delay. A station more than 15 ps
late now gives back delay buffers; on the trial every station then lay within 15 ps of its target.

scripts/check_targets.tcl on the routed partitions, run by hand on the same databases, since make
signoff runs it only after the top's sign-off::

  fdb_replica hold_buffers 9.43 % of standard-cell area, limit < 10 %, PASS (2992 cells, 305.3 of 3236.2 um2; taps counted, fill and decap excluded)
  fdb_replica slvt_cells 8.78 % of cells, limit <= 28 %, PASS (1618 of 18438; taps, fill and decap excluded)
  fdb_central hold_buffers 3.17 % of standard-cell area, limit < 10 %, PASS (1396 cells, 142.5 of 4499.0 um2; taps counted, fill and decap excluded)
  fdb_central slvt_cells 6.19 % of cells, limit <= 28 %, PASS (1938 of 31322; taps, fill and decap excluded)

Top
---

The top's build began at 05:59, once the partitions' views were written. After the tree, every
station tree lay within 14.3 ps of its partition's target at SS on estimated wires (four stations
gave back a delay buffer), and repair ended at -6.4 ps of setup and +21.2 ps of hold with the clock
buffers FIRM. The repair on the first global route ended at +26.4 ps of setup and +15.8 ps of hold,
and the final global route had no overflow (10.6% of the resources used, M3 the fullest at 14.3%).

The picture runs/fdb_top_a644a68_grt.png (flow/picture.tcl and flow/picture.py on the global route's
database, 5_1_grt.odb) shows the floorplan with the partitions' SRAMs, the H-tree in green, the
top's other cells in blue, and in orange every FIRM cell, which is now the stations' registers
and the clock buffers that the tree step placed.

The detailed route ran its 20 iterations in 84 minutes on 14 threads and left one marker::

  violation type: Metal Spacing
        srcs: net:_0821_ inst:u_rep2
        bbox = (269.7950, 161.3280) - (269.8560, 161.3520) on Layer M4

========== ============ =====================
iteration  markers      time
========== ============ =====================
0          6,263        22 min
1          937          23 min
3          16           at 66 min
8          2            at 76 min
19         1            at 84 min
========== ============ =====================

The route ECO stage then removed the wires of _0821_ and ran the router again. Its first iteration
went over the whole top in 15 minutes and left 8 markers, and the round ended 50 minutes later with
the same marker on the same net. A second round had started when the run was stopped at 08:41 for
the landing. The route stage writes its database only at its end, so no routed top of this build
exists and the top was not judged. The route ECO now ends when a round leaves the same markers on
the same nets. The marker itself stays open. rep2's west edge is at x = 269.856 um, and the marker lies in the
61 nm just west of it, at y = 161.33 um. _0821_ joins u_update_east_a.payload_q[33] at (267.4,
162.7) and a hold cell at (268.6, 164.0), both in the channel beside rep2, to _4804_ at (280.8,
153.5) in the channel under it, so its M4 wire turns round rep2's south-west corner hard against the
partition's obstruction. A routing keep-out a few tracks wide round each partition would keep top
wires off the edge. That has not been tried.

Not run on this build: the top's sign-off, flat timing, the clock report, check_targets at the top,
the IR scripts, scan links and the scan shift.
