Tomball-FDB top
===============

The top (``fdb_top``) joins the four replicas and the central engine. It holds the register
stations that carry keys, results and the east update branch across the floorplan, the ``lk_hold``
register, the register ring node on ``ring_clk``, the crossing between the two clocks, the core
register bus master, and the reset synchronizers. The ports and registers seen from outside are in
the Tomball-FDB interface document. This document gives the choices that it leaves to the top.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``fdb_top``
     - both
     - pipe and update stations, ``lk_hold``, reset synchronizers and reset stations, partitions
   * - ``fdb_station``
     - ``clk``
     - one register station; control bits reset to zero, payload without reset
   * - ``fdb_ring_node``
     - ``ring_clk``
     - frame forwarding, FCS check, node registers, ring half of the crossing
   * - ``fdb_reg_master``
     - ``clk``
     - core half of the crossing, register bus master, top registers

Lookup stations
---------------

Every pipe passes four top stations, so that the 5 cycles of a replica become 9 from key port to
result port. Pipes 2 and 3 cross the block on the key side, pipes 0 and 1 on the result side.

.. list-table::
   :header-rows: 1

   * - Pipe
     - Key side
     - Replica
     - Result side
   * - 0, 1
     - ``u_key_west`` (cycle c+1)
     - ``key_i`` c+1, ``res_o`` c+6
     - ``u_result_cross_a`` c+7, ``u_result_cross_b`` c+8, ``u_result_east`` c+9
   * - 2, 3
     - ``u_key_west`` c+1, ``u_key_cross_a`` c+2, ``u_key_cross_b`` c+3
     - ``key_i`` c+3, ``res_o`` c+8
     - ``u_result_east`` c+9

The stations are ``g_pipe[p].u_key_west`` and so on, one register bank per pipe and place, so the
floorplan can find them by name. Only the valid bit of a key or result station is reset. The other
fields follow the valid bit and are don't-care while it is low. Each station takes the core reset
through a register of its own (``reset_n_q``), placed with the station, so that the reset net that
spans the die ends at one register in each station.

The ``half`` strap reaches the partitions through two registers without reset: ``half_west_q``
beside the port feeds rep0, rep1 and the register master, and ``half_east_q`` feeds rep2 and rep3.
The strap is static, so the two cycles are never seen at a port, and each leg of the wire round the
central strip gets a cycle. The ring node reads the ``half`` and ``slice_number`` ports itself.

The east update port passes ``u_update_east_a`` and ``u_update_east_b`` before ``upd_i`` of rep2 and
rep3, and ``upd_west_o`` goes straight to rep0 and rep1. Slot and valid (bits 129 and 128) of these
stations are reset. ``lk_hold`` is ``slot_o`` registered once, and it is 1 while the top's core reset
is asserted. Two equal registers do this: ``lk_hold_port_q`` drives the port and is placed at the
west edge, and ``lk_hold_q`` feeds the register bus master (top STATUS bit 0). With one register
for both, placement put it far from the pin, and the output budget was missed.

The learn links and credits are wired straight between the replicas and the engine, because every
partition port is registered inside its partition.

Register ring node
------------------

Each incoming frame (``ring_i``) is judged in the cycle it arrives, and ``ring_o`` is a register
loaded from it, so a forwarded frame leaves exactly one ``ring_clk`` cycle later. The node address
is ``{0x5, slice_number, half}``, 0x50 to 0x5F, taken straight from the two strap ports.

.. list-table::
   :header-rows: 1

   * - Incoming frame
     - Action
     - Out in the next cycle
   * - idle (valid 0)
     - a waiting response is sent
     - the response, or idle
   * - another node's address, another slice's included
     - forwarded unchanged, whatever its FCS
     - the frame
   * - this node, FCS wrong
     - dropped, FCS_ERRORS counts it
     - idle
   * - this node, FCS good, control 0x10 or 0x11, no command held
     - taken as the command
     - idle
   * - this node, FCS good, control 0x10 or 0x11, a command held
     - dropped, BUSY_DROPS counts it
     - idle
   * - this node, FCS good, any other control
     - forwarded unchanged
     - the frame

Any frame with this node's address and a wrong FCS is dropped, because its control field cannot be
trusted. A frame that leaves as idle carries the other bits of the dropped frame, which are
don't-care. A command is held from the cycle it is taken until its response has gone out, so a
command that arrives while a response waits for an idle cycle is also a busy drop.

Register addresses 0xF000 to 0xFFFF are answered by the node itself, from its own registers, even
while the core is in reset. Every other address is passed to the core. The response frame carries
this node's address, the command's register address, and the read data of a good read (0x90). Any
other response (0x91, 0x9E, 0x9F) carries the data field of its command, so a write is answered with
its write data. A response waits in the node until a cycle whose incoming frame is idle.

.. list-table::
   :header-rows: 1

   * - Response
     - Time from the command's cycle to the response's cycle on ``ring_o``
   * - node register
     - 3 ``ring_clk`` cycles
   * - top or partition register
     - as given in Central engine, Answer time
   * - core in reset (0x9E)
     - 3 ``ring_clk`` cycles

These figures assume idle incoming frames when the response is ready.

Writing any value to FCS_ERRORS, RESET_ERRORS or BUSY_DROPS clears it. An event in the cycle of the
clear is counted after it, so the counter then reads 1. NODE_STATUS bit 0 is ``core_rst_n`` as
synchronized into ``ring_clk``. ``core_rst_n`` falls 2 to 3 ``clk`` edges after ``rst_n`` and rises
4 to 5 edges after it (Resets, below), and the node's synchronizer adds 2 to 3 ``ring_clk`` edges,
which gives the lag that the interface states for NODE_STATUS.

Crossing
--------

A command crosses to ``clk`` by a four-phase handshake, and its response comes back by a second
one. Each request is a register, and the data that it qualifies is loaded at least one source
cycle before the request rises and is held until the acknowledge has been seen. Every signal that
crosses enters the other domain through ``fdb_sync``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Held until
   * - ``cross_req`` with write, address and data
     - ring node
     - ``cross_ack`` seen high, or the core seen in reset
   * - ``cross_ack``
     - core
     - ``cross_req`` seen low
   * - ``cross_rsp_req`` with error and data
     - core
     - ``cross_rsp_ack`` seen high, or the ring seen in reset
   * - ``cross_rsp_ack``
     - ring node
     - ``cross_rsp_req`` seen low
   * - core reset (``core_rst_n``)
     - core
     - level
   * - ring reset (``ring_reset_n``)
     - ring node
     - level

The ring node raises ``cross_req`` only when both handshakes are idle as it sees them. The core
takes a request only in its idle state and only while it sees the ring out of reset. It
acknowledges it at once, sends it on the register bus, and raises ``cross_rsp_req`` only when the
bus has answered and ``cross_ack`` has fallen again. The core's response registers are loaded only
while ``cross_rsp_req`` is low and are never reset, so the ring can never take cleared data.

In the static timing constraints, every path between the domains gets a maximum delay of one
``ring_clk`` period (5 ns) and no hold check. This is safe because the data is stable for at least
one source cycle plus two destination cycles before it is sampled.

Register bus master
-------------------

The core half of the crossing sends each command as one cycle of ``rb_req_i`` valid to all five
partitions, through a request station placed at each partition (``g_bus[i].u_request``, i = 0 to 3
for the replicas and 4 for the engine). Responses come back through one response station per
partition (``g_bus[i].u_response``). The master merges the five stations and its own answer, taking
error and data only from a station whose valid bit is set. One command is on the bus at a time, and
the master waits for its answer without a time limit.

Target 0 (the top) and every target that is not a partition (5, 6, 7, 9 to 15) are answered by the
master two cycles after the request, with the error bit except for a read of ID (0x000,
0xFDB00000) or STATUS (0x004, bit 0 ``lk_hold``, bit 1 ``half``).

Resets
------

Both resets are asserted asynchronously and released through ``fdb_reset_sync`` in their own
domain. Everything else uses synchronous resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Path
     - Released, counted from the input's rising edge
   * - partitions' ``rst_n`` pins
     - ``u_core_reset_sync``, then one station per partition (``partition_rst_n_q``)
     - 3 ``clk`` edges, the same cycle for all five
   * - partition logic
     - the pin, then the partition's own reset port register (``reset_n``)
     - 4 ``clk`` edges
   * - top core logic (``core_rst_n``)
     - ``u_core_reset_sync``, ``top_rst_station_n_q``, then one more register
     - 4 ``clk`` edges
   * - pipeline and bus stations
     - ``u_core_reset_sync``, ``top_rst_station_n_q``, then each station's own ``reset_n_q``
     - 4 ``clk`` edges
   * - ring node (``ring_reset_n``)
     - ``u_ring_reset_sync``
     - 2 ``ring_clk`` edges
   * - core reset seen by the ring node
     - ``core_rst_n`` through ``fdb_sync`` on ``ring_clk``
     - 2 to 3 ``ring_clk`` edges after ``core_rst_n``
   * - ring reset seen by the core
     - ``ring_reset_n`` through ``fdb_sync`` on ``clk``
     - 2 to 3 ``clk`` edges after ``ring_reset_n``

Edge 1 is the first ``clk`` edge after ``rst_n`` rises, and one more edge is needed whenever a
reset input changes inside a synchronizer's capture window. Each partition registers its ``rst_n``
pin once more at the port, to drive its own reset tree, so the partitions' logic and the top's core
logic leave reset together at edge 4 and first run at edge 5. A key that the west station takes at
edge 5 reaches the key port register of rep0 or rep1 at edge 6, and of rep2 or rep3 at edge 8,
after those registers have left reset. Keys sampled while ``rst_n`` is low or at edges 1 to 4 get
no result. Frames presented to the ring node before its release are lost, and ``ring_o`` is idle.

After the release the table and the slot counter start as below, with edges counted the same way.

.. list-table::
   :header-rows: 1

   * - Event
     - ``clk`` edge
   * - every partition writes word 0 to 255 of its macros
     - 5 to 260
   * - ``slot_o`` falls
     - 289
   * - ``lk_hold`` falls
     - 290
   * - first key looked up, sampled by its west station
     - 293
   * - first ``lk_hold`` of a held cycle rises
     - 321
   * - first record on ``upd_west_o``
     - 324

Keys sampled at edges 5 to 292 get error results at the normal latency.

Core reset alone
~~~~~~~~~~~~~~~~

Every partition, every top station, ``lk_hold`` and the core half of the crossing are reset. The
ring node keeps running. While it sees the core in reset, it answers every command for the core
with a 0x9E frame and counts it in RESET_ERRORS. This holds for a command that was waiting for the
core when the reset came, whatever phase its handshake had reached. A response that the ring node
had already taken before it saw the reset is sent as usual, because it carries the core's real
answer. After the release, the core half waits until it sees ``cross_req`` and ``cross_rsp_ack``
low before it takes a command, so a request left over from before the reset is never taken.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring node and the ring half of the crossing are reset, ``ring_o`` is idle and incoming frames
are lost. Lookups, learning and the table are not touched. A command that the core had already
taken is finished on the register bus, because the partitions act on it. When the core sees the
ring reset, it marks that command so that its response is discarded, drops any response request,
and takes no new command until the discarded one has been answered on the bus.

For example, the core takes a WRITE_KEY command (W) that waits in the engine for up to 105 cycles
(84 ns, Central engine, Answer time). The ring reset is asserted for its minimum length and
released, and the CPU reads a register (R) at once. The ring node passes R to the crossing, but the
core does not take it until the engine has answered W. That answer is dropped, R is then taken, and R's own answer is returned.
The ring node also takes a response only after the core has acknowledged a request that the node
raised after its own reset.

Both resets
~~~~~~~~~~~

Both halves start from their reset states, and the crossing is idle once both releases have been
seen. The table is empty after every core reset.

Minimum length
~~~~~~~~~~~~~~

The minimum length of each reset, alone or together, is derived once in the specification
(Initialization and resets), from the worst-case steps of the synchronizers and handshakes above.

Synthesis notes
---------------

The five request stations hold equal data, and the five partition reset registers load the same
value. Their ``always_ff`` blocks carry the ``keep`` attribute so that synthesis does not merge them
into one register, which would undo the placement per partition. The same attribute is on every
station, on ``core_rst_n`` and on both ``lk_hold`` registers. With the attribute on
``lk_hold_port_q`` alone, synthesis still merged ``lk_hold_q`` into it. The netlist names the port
register after the port it drives (``lk_hold$_DFF_P_``), and the other one ``lk_hold_q$_DFF_P_``.
