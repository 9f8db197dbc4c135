Tomball-FDB integration notes
=============================

Tomball-FDB is one slice of the switch's MAC address table, delivered as the hardened block
``fdb_top`` of about 470 x 292 um in ASAP7. It holds four copies of the hardened replica
(``fdb_replica``) and one central engine (``fdb_central``). The chip carries 16 slices, eight for
each half of the switch. Keys enter on the west edge, results leave on the east edge, the register
ring and its resets are on the north edge, and the core clock and the scan ports are on the south
edge. Ports, fields, registers and ring frames are defined in doc/interface.rst, and the design is
explained in doc/spec.rst.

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
block's insertion target, at most 595 ps. The chip must launch keys and capture results and
``lk_hold`` on a clock with this latency. Its measured value at SS and FF is in the specification
(Top ports and the I/O clock). The ring ports are timed against ``ring_clk`` at the mean arrival at
the ring node's registers.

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
     - 110 from the engine, 363 from an east station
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
     - 70, 215
     - 45
     - 160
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
     - 70, 200
     - 45
     - 110
   * - engine ``upd_east_o``, ``slot_o``, ``rb_rsp_o``
     -
     - 55, 300
     - 15 (``upd_east_o``), 40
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
   * - ``test_mode``
     - 0 in functional mode, 1 in scan shift. It is the test enable of every clock gate.

Scan
----

Scan is full scan with muxed flops. ``scan_en``, ``test_mode``, ``scan_in[5:0]`` and
``scan_out[5:0]`` are on the south edge and run on ``clk`` in shift, with both clocks at 100 MHz.
Chains 0 to 3 thread the four replicas and the central engine, chain 4 holds the top's ``clk``
registers and chain 5 its ``ring_clk`` registers. Chains never mix clocks. The reset synchronizers
are not on a chain. Within a level the flops are stitched in a snake over 10 um bands, and a
synchronizer's second stage always follows its first, so that no chain ends on a first stage.

Each chain's order is recorded from the placed database right after stitching, and the scan shift
simulation (``make -C tests/scan_shift``) shifts a random pattern through every chain of the final
netlists. It checks the ``scan_out`` stream and, after each shift from the chain length on, the
state of every flop against the record, so a cut or reordered chain fails.

Ring node address
-----------------

The node answers the address ``{0x28, half}``, so all eight slices of one half answer the same
address. Until this is extended, a ring must pass through at most one slice of each half, because on
a longer ring the first slice of a half takes every command for that half. This is open in
doc/design_review.rst (R5).

Power
-----

The block is fed on M9 at bumps at most 50 um apart per rail, each a 16 um pad-sized source. M8 and
M9 carry power only, and the block routes signals up to M7. Of the specification's 3% static drop
per rail, measured from the bump, 2% is the top's share and 1% each partition's. Sign-off checks
3% at each level, and the split is held by the project's own summing script, which is not written
yet. The macros count 3 mW per 256x64 and 2 mW per 256x32, 160 mW in all, and the block draws about
1.5 W/mm2 (an estimate).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the assembled block, and each partition
   * - LEF
     - the block's abstract, and each partition's
   * - Liberty
     - one file per corner, SS (0.63 V, 100 C) and FF
   * - netlist
     - the final Verilog netlist of each level
   * - SPEF
     - one file per corner for each level
   * - SDC
     - the constraints of each level for the functional and scan shift modes, with the port
       budgets and the I/O clock latency

The Makefile builds every view from a clean checkout.

Estimates
---------

The SRAM macros have a typical-only view, derated by 10% at SS and FF. Their timing, the stage
margins that rest on it, the power density, the IR figures before the IR runs, and the cell counts
are estimates. The I/O clock latency is stated once it has been measured on the final layout.
