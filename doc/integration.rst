Tomball-FDB integration notes
=============================

Tomball-FDB is one slice of the switch's MAC address table, delivered as the hardened block
``fdb_top`` of 432.3 x 297.0 um in ASAP7. It holds four copies of the hardened replica
(``fdb_replica``) and one central engine (``fdb_central``). The chip carries 16 slices, eight for
each half of the switch. Keys enter on the west edge, results leave on the east edge, the register
ring, its clock and both resets are on the north edge, and the core clock and the scan ports are on
the south edge. Ports, fields, registers and ring frames are defined in doc/interface.rst, and the
design is explained in doc/spec.rst.

Pins by edge
------------

Every signal pin is a 0.024 x 0.084 um rectangle at the die edge, on M4 on the west and east edges
and on M5 on the north and south edges. The top sets no pin layers of its own, so these are the
platform's defaults. The spans below are read from the final database of the top in make signoff at
bcf1c36, and count from the die's south-west corner (y on the west and east edges, x on the north
and south edges).

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``key0``
     - 68
     - west
     - M4
     - 169.73 to 227.16
   * - ``lk_hold``
     - 1
     - west
     - M4
     - 138.53 to 138.55
   * - ``half``
     - 1
     - west
     - M4
     - 138.62 to 138.65
   * - ``slice_number``
     - 3
     - west
     - M4
     - not in that build, placed within 138.5 to 160.5
   * - ``key1``
     - 68
     - west
     - M4
     - 72.00 to 125.98
   * - ``key2``, ``key3``
     - 68 each
     - west
     - M4
     - 57.02 to 70.01, mixed
   * - ``res0``, ``res1``
     - 20 each
     - east
     - M4
     - 263.04 to 266.81, mixed
   * - ``res2``
     - 20
     - east
     - M4
     - 211.49 to 229.18
   * - ``res3``
     - 20
     - east
     - M4
     - 66.34 to 85.37
   * - ``ring_i``
     - 81
     - north
     - M5
     - 205.44 to 213.14
   * - ``rst_n``
     - 1
     - north
     - M5
     - 214.18 to 214.20
   * - ``ring_rst_n``
     - 1
     - north
     - M5
     - 214.27 to 214.30
   * - ``ring_clk``
     - 1
     - north
     - M5
     - 218.11 to 218.14
   * - ``ring_o``
     - 81
     - north
     - M5
     - 260.54 to 270.36
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 6, 6, 1, 1
     - south
     - M5
     - 186.24 to 200.86, mixed
   * - ``clk``
     - 1
     - south
     - M5
     - 215.71 to 215.74

The pin placer puts the bits of a bus in an order of its own, not in bit order, and where the table
says mixed, the bits of those ports are interleaved over one span. The place of each bit must
therefore be taken from the layout of the build in hand. ``slice_number`` was added to the RTL after
bcf1c36, and flow/fdb_top/pins.tcl now places its three pins beside ``half`` and ``lk_hold`` in the
west-edge window from 138.5 to 160.5 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Functional
     - Scan shift
   * - ``clk``
     - middle of the south edge
     - 1.25 GHz
     - 100 MHz
   * - ``ring_clk``
     - north
     - 200 MHz, asynchronous to ``clk``
     - 100 MHz

The key, result and ``lk_hold`` ports are timed against an I/O clock, which is ``clk`` with a latency
equal to the mean clock arrival at the block's key and result port registers. That latency is the
block's insertion target, and the chip must launch keys and capture results and ``lk_hold`` on a
clock with this latency (Chip requirements, below). The ring ports are timed against ``ring_clk``
at the mean arrival at the ring node's registers.

Port budgets
------------

The budgets are in doc/interface.rst (Port timing). They leave the chip 360 ps outside the block for a
key, and 320 ps for a result or ``lk_hold``, after the I/O clock edge.

Inside the block, the partitions' port budgets are derived per link from the routed top's wires
(Tomball-FDB specification, Budgets and margins). The top's own tree, stations and wires must meet
the other side of each budget. Times count from the mean clock arrival at the partition's port
registers. An input must arrive by its latest time and not change before its earliest one, and an
output changes no earlier than its earliest time and is stable at the pin by its latest one, with
the load that the partition assumes:

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Input, earliest and latest (ps)
     - Output, earliest and stable by (ps)
     - Load assumed (fF)
     - Top's part of the link (ps)
   * - replica ``key_i``, ``rb_req_i``, ``rst_n``, ``half_i``, ``pipe_i``
     - -35, 373
     -
     -
     - 373 from a station, its clock included
   * - replica ``upd_i``
     - -35, 363
     -
     -
     - 100 from the engine, 363 from an east station
   * - replica ``lrn_credit_i``
     - 15, 343
     -
     -
     - 90
   * - replica ``res_o``, ``rb_rsp_o``
     -
     - 55, 300
     - 40
     - 423 to the station's D pin
   * - replica ``lrn_o``
     -
     - 70, 235
     - 45
     - 140
   * - engine ``lrn0_i`` to ``lrn3_i``
     - 15, 428
     -
     -
     - 160
   * - engine ``rb_req_i``, ``rst_n``
     - -35, 373
     -
     -
     - 373 from a station, its clock included
   * - engine ``lrn_credit_o``
     -
     - 70, 200
     - 35
     - 90
   * - engine ``upd_west_o``
     -
     - 70, 210
     - 45
     - 100
   * - engine ``upd_east_o``
     -
     - 55, 330
     - 15
     - 393 to the station's D pin
   * - engine ``slot_o``, ``rb_rsp_o``
     -
     - 55, 300
     - 40
     - 423 to the station's D pin
   * - ``scan_in``, ``scan_out`` of either partition
     - 300, 400 (shift 300, 6,500)
     - 350, 576 (shift 350, 5,476)
     - 90 (replica), 10 (engine)
     - not timed in functional mode, 971 in shift

The top's stations need no hold cells on these links: an input that a station drives assumes only
the station's clock-to-output (20 ps at FF) of it, and the partitions keep the rest.
The scan chains end on lockup latches, so a ``scan_in`` must not change until 300 ps after the edge,
which a partition's ``scan_out`` meets by half a period. rep0's ``scan_in`` comes from the block's
own scan ports, and the top must meet the same 300 ps there. The top times its own side against the
partitions' abstracts, which carry each pin's setup, hold and clock-to-output as built.

``lk_hold`` high in cycle c means that keys presented in cycle c+2 are not looked up. The key source
should register ``lk_hold`` and skip that cycle. A key presented in a held cycle anyway is answered
with the error bit. Every result comes exactly 9 cycles after its key, on every pipe.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous and active low. Each must be held for at
least 12 ``ring_clk`` periods (60 ns), alone or together, with both clocks running, because every
flop except the reset synchronizers has a synchronous reset. Either reset can be used alone. A core
reset empties the table and leaves the ring answering with core-in-reset responses. A ring reset
leaves the table and the lookups running. After ``rst_n`` rises the block leaves reset at the fourth
``clk`` edge, sweeps its memories for 256 cycles and holds lookups until ``lk_hold`` falls at the
290th edge (one edge later when the rise falls in the synchronizer's capture window). Keys presented
while ``rst_n`` is low, or sampled at the first four edges after it rises, get no result. Later
keys presented before ``lk_hold`` falls, or in the two cycles after, get error results.

A core reset reaches ``lk_hold`` and the result ports at the fourth ``clk`` edge after ``rst_n``
falls. Until then they may still show their previous state, which after power-up is unknown.

Straps and static inputs
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Value
   * - ``half``
     - 0 or 1 for the half of the switch that the slice serves. It forms the top bit of every
       learned destination and the low bit of the ring node address, and no reset clears it. Tie
       it, or hold it stable from power-up.
   * - ``slice_number[2:0]``
     - 0 to 7, the slice's place within its half. It forms bits 3:1 of the ring node address and
       nothing else, and no reset clears it. The eight slices of a half must have eight different
       values. Tie it like ``half``.
   * - ``test_mode``
     - 0 in functional mode, 1 in scan shift. It is the test enable of every clock gate.

Scan
----

Scan is full scan with muxed flops. ``scan_en``, ``test_mode``, ``scan_in[5:0]`` and
``scan_out[5:0]`` are on the south edge. In shift both clocks run at 100 MHz and ``scan_en`` and
``test_mode`` are 1. ``scan_en`` may change only from 1 ns to 4 ns after a rising edge of the shift
clocks, against the I/O clock of each (the mean arrival at the top's port registers, as for every
port budget): it is stable from 6 ns before each rising edge to 1 ns after it. Shift mode times it
as data against both clocks at every level, and each partition's shift SDC gives its ``scan_en``
4,600 ps latest (the top's 4 ns and 600 ps for the top's buffer tree) and -35 ps earliest.
Chains never mix clocks, so chains 0 to 4 shift on ``clk`` and chain 5 on ``ring_clk``. In shift ``scan_in`` and ``scan_out`` have 2 ns outside the block against the I/O
clock of their chain's clock (flow/fdb_top/shift.sdc). In functional mode the chip must not capture
``scan_out``: chains 0 to 3 end on the engine's lockup latches, which change ``scan_out`` half a
period after the edge, and the block leaves 100 ps outside it before the next edge. Chains 0 to 3
each thread one chain of every
partition, in the order ``u_rep0``, ``u_rep1``, ``u_rep2``, ``u_rep3``, ``u_central``, with no top
register between them. Chain 4 holds the top's ``clk`` registers and chain 5 its ``ring_clk``
registers. The reset synchronizers are not on a chain. In make signoff at bcf1c36 the scan shift run
gives these chains, where the last column says whether a bit leaves ``scan_out`` as it entered
``scan_in`` or inverted:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Scan flops
     - ``scan_out``
   * - 0, 1, 2
     - ``clk``
     - 4,985 each (969 in each replica, 1,109 in the engine)
     - inverted
   * - 3
     - ``clk``
     - 4,989 (970 in each replica, 1,109 in the engine)
     - inverted
   * - 4
     - ``clk``
     - 1,512
     - as entered
   * - 5
     - ``ring_clk``
     - 241
     - inverted

The RTL of the top and the engine has changed since that build, so a later build has figures of its
own.

Within a partition the flops are stitched in a snake over 10 um bands across the whole partition.
In the top the snake runs through the die's columns in turn, up the first and down the next, in
10 um bands within each column. The column edges are the sides of the two replica columns and of
the central strip, which is split in two down its middle, so the die has eight columns
(flow/fdb_top/place_stations.tcl sets them for flow/common/scan_stitch.tcl). No link then crosses a
partition sideways. This came in after bcf1c36, whose top was still stitched in bands across the
whole die. A synchronizer's second stage always follows its first, so that no chain ends on a first
stage. Every link inverts, because the scan flop (SDFH) has only an inverted output, which is why a
chain's polarity follows its length.

The scan shift simulation (``make -C tests/scan_shift``) records each chain's order and polarity
from the placed database (``build/scan_shift/fdb_top.chains`` and one file for each partition), and
then shifts a random pattern through every chain of the final netlists. It checks the ``scan_out``
stream and, after each shift from the chain length on, the state of every flop against the record,
so a cut or reordered chain fails.

Ring node address
-----------------

The node answers the address ``{0x5, slice_number, half}``, so each of the 16 slices has an address
of its own and one ring can pass through all of them in any order. A slice forwards every frame
for another slice unchanged, so a command reaches its own slice wherever that slice sits on the
ring. We number the slices 0 to 7 in half 0 and 8 to 15 in half 1, which gives these strap
settings:

.. list-table::
   :header-rows: 1

   * - Slice
     - ``half``
     - ``slice_number``
     - Node address
   * - 0
     - 0
     - 0
     - 0x50
   * - 1
     - 0
     - 1
     - 0x52
   * - 2
     - 0
     - 2
     - 0x54
   * - 3
     - 0
     - 3
     - 0x56
   * - 4
     - 0
     - 4
     - 0x58
   * - 5
     - 0
     - 5
     - 0x5A
   * - 6
     - 0
     - 6
     - 0x5C
   * - 7
     - 0
     - 7
     - 0x5E
   * - 8
     - 1
     - 0
     - 0x51
   * - 9
     - 1
     - 1
     - 0x53
   * - 10
     - 1
     - 2
     - 0x55
   * - 11
     - 1
     - 3
     - 0x57
   * - 12
     - 1
     - 4
     - 0x59
   * - 13
     - 1
     - 5
     - 0x5B
   * - 14
     - 1
     - 6
     - 0x5D
   * - 15
     - 1
     - 7
     - 0x5F

The slice numbers only have to differ within a half, and which hash selection each slice serves is
up to the chip. A ring with fewer slices works the same way, and a frame for an address that no
slice answers comes back round to the CPU unchanged.

Power
-----

The block takes its supplies on M9 from the chip's bumps (Chip requirements, below). M8 and
M9 carry power only, and the block routes signals up to M7. Of the specification's 3% static drop
per rail, measured from the bump, 2% is the top's share and 1% each partition's. Sign-off holds each
level to its share. Sign-off's IR run of the top draws each partition's current from one node per
M6 supply pin, at the partition's middle, where no via of the top's grid stands, so its top figure
is a 'tool:' item (3.94% and 3.97% in make signoff at ae4f8f5 and at 7c8d45a,
runs/signoff_7c8d45a.rst), and scripts/ir_top.tcl, which feeds the grid from the bumps and draws
each partition's current at its pins, stands in for it: 1.17% (VDD) and 0.83% (VSS) at 7c8d45a.
scripts/ir_sum.py adds the stand-in's worst to each partition's own worst and holds the sum to 3%:
1.93% and 1.80%. In that run the partitions read at most 0.75% (VDD) and 0.97% (VSS) in the replica
and 0.45% and 0.44% in
the engine. The macros count 3 mW per 256x64 and 2 mW per 256x32, 160 mW in all, and the block draws about
1.5 W/mm2 (an estimate).

Chip requirements
-----------------

The block relies on the chip around it for these:

- Keys are launched, and results and ``lk_hold`` captured, on the I/O clock (Clocks, above), which
  is ``clk`` delayed by the mean clock arrival at the key and result port registers. That arrival is
  the block's insertion target, at most 595 ps. Its value at SS and FF is not measured yet
  (specification, Top ports and the I/O clock). Until it is, the top's hand-off SDCs of a build
  give, in ``clk_late`` and ``clk_early``, the arrival at the register nearest that mean (Hand-off
  views).
- ``ring_i`` is driven and ``ring_o`` captured with 2.5 ns outside the block (minimum 0) against
  ``ring_clk`` at the mean arrival at the ring node's registers.
- Power bumps are at most 50 um apart per rail on M9, each a 16 um pad. Sign-off's IR analysis
  takes the 9 x 6 bumps per rail in flow/fdb_top/power_sources.toml (written by
  flow/fdb_top/bumps.tcl, VSS half a pitch east of VDD), so other bump positions need that analysis
  again.
- ``half`` and ``slice_number`` are tied, or held stable from power-up, since no reset clears them
  and the ring node reads them straight from the ports (Straps and static inputs).
- ``rst_n`` and ``ring_rst_n`` are both asserted at power-up, since no register has a defined
  state before its reset. Every reset, alone or both together, lasts at least the minimum length of
  Resets with both clocks running.
- ``scan_en`` and ``test_mode`` are 0 in functional mode, which is how sign-off times it.

The block does not provide these:

- SRAM layout. ``fakeram_256x64`` and ``fakeram7_256x32`` are empty cells in every GDS, and the
  chip must put the memory's own layout in their place (Hand-off views).
- An abstract or a timing model of the top. It is handed over as GDS, netlist, parasitics and SDCs.
- Bumps and pads. The top ends at its M8 and M9 grid.
- A signed-off layout. The open items are listed in the README (Status).

Hand-off views
--------------

``make views`` builds every level to GDS and writes the hand-off views into ``build/views/``, one
folder per level. The same views come out of ``make signoff``. Each folder is rebuilt from empty,
and the recipe ends with the checks below, so a folder that is there has passed them.

.. list-table::
   :header-rows: 1

   * - File
     - ``fdb_replica``, ``fdb_central``
     - ``fdb_top``
   * - ``LEVEL.gds``
     - the routed partition
     - the assembled block, with both partitions merged in
   * - ``LEVEL.lef``
     - the abstract, pins on M5 and M6
     - none
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - none
   * - ``LEVEL.v``
     - the final netlist, flat
     - the final netlist, with the partitions as cells
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the routed parasitics
     - the routed parasitics of the top's own nets
   * - ``LEVEL_MODE_CORNER.sdc``
     - ``func`` and ``shift`` at ``ss`` and ``ff``
     - ``func`` and ``shift`` at ``ss`` and ``ff``
   * - ``LEVEL_budgets.sdc``
     - the port budgets alone
     - none
   * - ``fdb_top_clock_tree.tcl``
     -
     - the H-tree script

The top has no LEF or Liberty view. The specification's hand-off list names GDS and abstracts for
the two partitions and only the GDS for the assembled top, so no top abstract is built.

The flow's SDCs take the I/O clock from the sign-off installation's helper, which refers the port
delays to the register nearest the mean clock arrival (``-reference_pin``). OpenSTA then uses that
register's late arrival on setup paths and its early arrival on hold paths, with the derates, and
gives no reconvergence credit. The hand-off SDCs stand alone, so they carry both arrivals as
numbers, one file per mode and corner. Each sets ``clk_late`` and ``clk_early`` (and
``ring_clk_late`` and ``ring_clk_early`` at the top), adds them to the ``-max`` and ``-min`` input
delays, subtracts them from the output delays, and propagates the clocks. A comment above the
numbers names the register, the routed database and the checkout. Every corner is resolved in a
session of its own, as sign-off reads the flow's SDC, because the helper's choice of register
depends on the corners that a session defines. A tool reads exactly one of these files per mode
and corner. On the layouts of ``make signoff`` at bcf1c36 the functional files read:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Reference register
     - Late (ps)
     - Early (ps)
   * - ``fdb_replica``
     - SS
     - ``u_filter.g_entry[1].u_entry.stored[42]$_DFF_P_``
     - 257.136
     - 220.995
   * - ``fdb_replica``
     - FF
     - ``u_filter.g_entry[0].u_entry.written_at[8]$_DFF_P_``
     - 148.787
     - 128.048
   * - ``fdb_central``
     - SS
     - ``g_queue[3].u_queue.entries[92]$_DFFE_PP_``
     - 230.985
     - 198.584
   * - ``fdb_central``
     - FF
     - ``upd_east_o[19]$_SDFF_PN0_``
     - 139.396
     - 121.021

The mean arrival at the replica's registers is 239.1 ps at SS, so a file written with the mean
alone read the input setup of ``upd_i[20]`` as +14.9 ps where sign-off reads -3.1 ps. The top's
values are not listed yet, because the routed top of that run predates the ``slice_number`` strap
that its SDC now names.

``make -C tests/views port-timing`` holds the files to this. It times every port of the replica's
routed database once with the flow's SDC (test pins held in functional mode, as sign-off reads it)
and once with the hand-off file, in each mode at SS and FF, and fails where a port's setup or hold
slack differs by more than 0.5 ps. It must also refuse a copy whose ``clk_late`` is 1 ps off. On
the run above the largest difference over the 387 ports is 0.001 ps in all four files:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst port setup, flow's SDC (ps)
     - Worst port hold, flow's SDC (ps)
   * - func, SS
     - -3.091
     - 50.034
   * - func, FF
     - 202.468
     - -17.724
   * - shift, SS
     - 9196.908
     - 50.034
   * - shift, FF
     - 9354.226
     - -17.724

Functional mode is written as sign-off reads it, with ``scan_en`` and ``test_mode`` held at 0.

The budgets file holds the partition's port delays against the ideal clock edge, as the budget is
stated. It is meant for a new top or a new partition build, which adds its own clock arrival. The
mode files already contain the same budgets with the arrivals added.

ASAP7 ships one extraction rule set, so sign-off's SS, TT and FF parasitics are one extraction and
the three SPEF files are equal. The SRAM macros have no layout in the PDK, so ``fakeram_256x64``
and ``fakeram7_256x32`` are empty cells in every GDS and must be replaced by the memory's own
layout. The H-tree script runs before clock tree synthesis in the top's flow and reads
``FDB_HTREE_BUFFER`` (``BUFx12f_ASAP7_75t_L``) and ``CTS_BUF_LIST`` from flow/fdb_top/config.mk.

The abstract writer leaves the cell's ``area`` without its semicolon and lists ``VDD`` and ``VSS``
as input pins. The partition flow therefore rewrites each abstract right after writing it
(flow/common/abstract.tcl). It adds the semicolon and turns the supplies into ``pg_pin`` groups on a
``voltage_map`` at the corner's voltage. The top's flow and sign-off read these same files from
``build/``, and the views folder holds copies. The abstracts have no ``operating_conditions`` group,
and their ``nom_voltage`` and ``nom_temperature`` name the corner.

These checks run on every folder (flow/views), and a fault stops ``make views``:

.. list-table::
   :header-rows: 1

   * - Check
     - What must hold
   * - LEF against GDS
     - every LEF pin has a label of its name on its layer, lying on a shape of that layer, a shape
       under each of its rectangles, and the LEF's size is the GDS cell's bounding box
   * - Liberty against LEF
     - the same signal pins with the same directions, and the supplies only as ``pg_pin``
   * - corners
     - each file names its corner and has its voltage and temperature, and the three files have the
       same cells and pins
   * - SDC
     - no ``source``, no environment, no sign-off helper, and a late and an early arrival of every
       I/O clock in every mode file
   * - netlist
     - the netlist links in OpenROAD with the PDK's LEF and Liberty and the partitions' views
       alone, with every cell in the Liberty, no unconnected input, and every SDC reads on it
       with every object query matching
   * - assembly
     - every cell of each partition's GDS is in the top's GDS with the same shapes and placements

``make -C tests/views`` spoils one view at a time in a copy of the last views (a renamed pin, a pin
on the wrong layer, a wrong size, a flipped direction, a wrong corner, a missing semicolon, a supply
as a signal pin, a helper call in an SDC, an SDC without its early arrival, an unknown cell, a port
that does not exist, a shape missing from the assembled top) and fails unless every check refuses
its case. It then runs the port timing comparison above.

Estimates
---------

The SRAM macros have a typical-only view, derated by 10% at SS and FF. Their timing, the stage
margins that rest on it, the power density, the IR figures before the IR runs, and the cell counts
are estimates. The I/O clock latency is stated once it has been measured on the final layout.
