Central engine
==============

The central engine (``fdb_central``) holds the master copy of the slice in the same eleven SRAM
macros as a replica and makes every change to the table. It works in slot periods of 32 cycles.
In each period it takes one operation, reads the bucket from the master, decides, and sends one
update record in the next slot on ``upd_west_o`` and ``upd_east_o``. The master is written with
that record in the same slot, ways and pointer first and the overflow banks one cycle later, so
the next operation always reads the updated master. This document states what is seen at the
ports and registers of the partition. Field positions are those of the Tomball-FDB interface.

Slot timing
-----------

Cycle n is the cycle after rising edge n of ``clk``, and edge 1 is the first edge at which
``rst_n`` is sampled high. That edge loads the reset port register (``reset_n``), so the engine's
logic first runs at edge 2. A slot cycle S is a cycle in which the slot bit (129) of the update
ports is high.

.. list-table::
   :header-rows: 1

   * - Output
     - During reset
     - After reset
   * - ``slot_o``
     - 1
     - 1 in cycles 1 to 285, then exactly in the cycles n with n mod 32 = 29
   * - slot bit of ``upd_west_o`` and ``upd_east_o``
     - 1
     - 1 in cycles 1 to 289, then exactly in the cycles n with n mod 32 = 1
   * - valid bit (128)
     - 0
     - 0 up to cycle 320, then 1 in every slot cycle (first in cycle 321)

``slot_o`` is therefore high exactly four cycles before the slot bit, in every cycle. The hold
covers the sweep, which writes zero to addresses 0 to 255 of all eleven macros in cycles 1 to
256, and a margin of 32 cycles that lets every replica finish its own sweep. The two update ports
carry the same value in every cycle. Outside a slot, bits 127:0 keep the last record sent.

Each period is laid out as below, with S the slot cycle that starts it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - S
     - record on the update ports; master ways and pointer written
   * - S+1
     - master overflow bank written
   * - S+2
     - next operation selected; a learn request is taken from its queue
   * - S+3
     - ``lrn_credit_o`` bit of the taken request high
   * - S+13
     - response to a READ_POS, a FIND_KEY, or a command that ends without a record
   * - S+32
     - record of the operation selected in S+2
   * - S+42
     - response to a WRITE_KEY or DELETE_KEY whose record went out in S+32

A learn request on ``lrnN_i`` in cycle t, and a CMD write on ``rb_req_i`` in cycle t, can be
selected in S+2 when t <= S, unless that period goes to a due refresh, which delays them by one
period. At most one ``lrn_credit_o`` bit is high in a period.

Operations
----------

In S+2 the engine selects, in this order:

1. a refresh, when the last seven records were all of other kinds (a due refresh);
2. a pending ring command (READ_POS, WRITE_KEY, DELETE_KEY, FIND_KEY);
3. a flush step, when the walk is active and either it is the flush's turn or no learn request
   waits;
4. a learn request, taken from the four queues round robin, starting after the link served last
   (after a core reset, link 0 is served first);
5. a refresh.

While the walk is active, flush steps and learns alternate: a learn gives the next turn to the
flush, and a flush step or a due refresh gives it to the learns. Commands do not change the turn.
Which of the two takes the first turn of a walk is free.
A refresh that follows an operation without a record counts as a refresh record, so the engine
counts seven again from there. Refresh records are therefore never more than eight periods apart. When the selected
operation ends without a record, a refresh follows in the same period, so every slot after the
start-up hold carries a record.

Each learn link has a four-entry queue. A request that arrives while its queue is full breaks the
credit rule and is dropped without a credit.

Learns
~~~~~~

A way or a hop entry matches a key when its word has good parity, is valid, and holds the key's
residual. A hop entry is read only when the pointer word has good parity and the hop is valid.

.. list-table::
   :header-rows: 1

   * - Case, in order
     - Record
     - Counter
   * - key in flight, or key in the bucket under the flush walk
     - none
     - LEARN_IN_FLIGHT
   * - key present, static or with the same destination
     - none
     - LEARN_SAME
   * - key present with another destination
     - modify of that way or overflow entry (the pointer is not written)
     - MODIFIES
   * - a free way (good parity, valid 0)
     - insert into the lowest free way
     - INSERTS
   * - hop 0, else hop 1, invalid in a good pointer word, and its bank has a free entry
     - spill into the lowest free entry of that bank, pointer written with the hop set
     - SPILLS
   * - otherwise
     - none
     - LEARN_FULL

Every learn taken counts in LEARN_TAKEN. A learned entry is non-static with the request's
destination.

A key is in flight from the cycle its request or command is taken until cycle S+8, where S is
the slot that carries its record. By then the east replicas, which apply a record two cycles later
than the west ones, have written their overflow banks. Because the engine works one operation per
period, a learn taken in S+2 is rejected exactly when the record sent in slot S was made by a
learn, WRITE_KEY or DELETE_KEY for the same key. Refresh, flush and promote records put no key in
flight. A DELETE_KEY puts its key in flight also when its record is a promote, and the promoted key
is not put in flight.

Ring commands
~~~~~~~~~~~~~

KEY, ENTRY and POS are read when the command is selected. The bucket of KEY is its hash, bits 7:0.
A place is 0 to 7 for a way, 8 for hop 0 and 9 for hop 1.

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome, in order of the cases
     - Error response
   * - READ_POS
     - reads the word at POS. ENTRY gets valid, static and destination, and KEY gets the key
       rebuilt from the residual and the bucket through the inverse hash. For an invalid hop,
       ENTRY is 0 and KEY is the key of residual 0 in that bucket. It reads the whole bucket like
       every operation, so a bad word elsewhere in it counts in MASTER_PARITY and MASTER_ERR
       without an error response.
     - the word, or the pointer word for a hop place, has bad parity, or the place is above 9.
       ENTRY and KEY are then unchanged.
   * - WRITE_KEY, DELETE_KEY
     - as in the table of their outcomes (Tomball-FDB interface, Central engine registers), which
       also gives STATUS bit 3
     - as in that table
   * - FLUSH
     - starts the walk at bucket 0 and is answered at once; while a walk runs it has no effect
     -
   * - FIND_KEY
     - ENTRY gets valid 1, static and destination, and POS the bucket and place of the matching
       entry; when the key is absent ENTRY gets 0 and POS is unchanged
     -

A CMD write with a code other than 1 to 5 is answered at once with the error bit. A command that
sends a record is answered in S+10 after the slot S that carries the record, when every replica
has applied it. The CMD write and the write-only CMD register answer with read data 0.

Overflow entries named by a bad pointer word stay allocated in the free lists after the pointer is
rewritten, until the next core reset.

Answer time
~~~~~~~~~~~

A table command waits for the next selection in S+2, and also for a due refresh, which goes ahead
of it. The longest wait comes when the CMD write reaches ``rb_req_i`` in S+1, one cycle too late
for S+2, and the next period goes to a due refresh. The command is then selected in S+66. Counted
from the CMD write on ``rb_req_i`` to the response on ``rb_rsp_o``:

.. list-table::
   :header-rows: 1

   * - Command
     - Answered in, at the latest
     - Longest wait
   * - WRITE_KEY or DELETE_KEY that sends a record
     - S+106
     - 105 cycles (84.0 ns)
   * - READ_POS, FIND_KEY, or a command that ends without a record
     - S+77
     - 76 cycles (60.8 ns)

For example, all four pipes learn, so the last seven records are learns, and a WRITE_KEY reaches
``rb_req_i`` in S+1. The period that starts in S+34 carries the due refresh, the WRITE_KEY is
selected in S+66, its record goes out in S+96, and the response follows in S+106. FLUSH and every
other register access are answered two cycles after the request.

After a core reset the engine selects nothing before the start-up hold has ended. A table command
whose CMD write is on ``rb_req_i`` in cycles 1 to 289 is selected in cycle 291 and answered in cycle
331 if it sends a record, and in cycle 302 if not. A CMD write in cycle 1 therefore waits 330 cycles
(264 ns), and no refresh can be due at that point.

The CPU sees these waits plus the trip through the ring node and the crossing. A command taken off
the ring at a ``ring_clk`` edge raises its request at the next one and reaches ``rb_req_i`` at most
five ``clk`` edges later, 9 ns in all. A response on ``rb_rsp_o`` raises the core's response
request three ``clk`` edges later, and the ring node has it on ``ring_o`` at most five ``ring_clk``
edges after that, 27.4 ns in all, when the incoming frames leave it an idle cycle. The core raises
its response request only after it has seen ``cross_req`` fall, so a response leaves the node no
sooner than 9 ``ring_clk`` cycles after the edge that takes its command. A register answered in two
cycles is on ``ring_o`` exactly then, or up to two ``ring_clk`` cycles later when handshake signals
change in a synchronizer's capture window, and a slower answer follows the legs above. A command sent
right after the previous response can also wait one ``ring_clk`` cycle (5 ns) for that handshake
to end. A CPU time-out must therefore exceed 9 + 84 + 27.4 + 5 = 125.4 ns for a table command,
counted from the ring edge that takes it, and 9 + 264 + 27.4 + 5 = 305.4 ns for one sent during
the start-up hold after a core reset. Every other node that the command and its response pass
adds one ``ring_clk`` cycle. The learn run measures 23 ``ring_clk`` cycles (115 ns) from the
frame to the response for the longest wait.

Promote and delete records
~~~~~~~~~~~~~~~~~~~~~~~~~~

A promote record writes the overflow entry's word (its own parity included) into the freed way,
clears the overflow entry and writes the pointer with that hop invalid and index 0. A delete of a
hop entry clears the overflow entry and the hop. Cleared hops are written as nine zero bits. A
promote counts in PROMOTES only, a delete in DELETES.

Flush walk
~~~~~~~~~~

The walk visits buckets 0 to 255 in order, one flush step per selected period. A step reads the
current bucket and sends a flush record that clears the lowest valid non-static way of good parity
and the lowest valid non-static hop entry of good parity (hop 0 first, with its pointer hop
cleared), each if present. The walk moves to the next bucket after a step whose read showed
nothing else to clear, and ends after bucket 255. A step that finds nothing sends no record, and
the slot carries a refresh. The first step of a walk always sends a record, with bit 113 set, even
when it clears nothing, so every learn filter is cleared at the start of the walk. Flush records
count in FLUSH_RECORDS and DELETES.

A flush therefore needs at most 2,048 records and takes at least 256 selected periods. The bound
holds because no learn can enter the bucket under the walk. Without that rule, learns of one key
from two pipes can refill the bucket behind each flush record. The message model shows one such
refill with the rule off (see the model notes). Ring commands are not held, so a CPU that keeps
writing non-static keys into the bucket under the walk can still hold the walk there. The bound
assumes it does not. The
meeting of the walk and a learn in one bucket is decided by STATUS bits 15:8 (the walk's current
bucket) at the time the learn is selected:

.. list-table::
   :header-rows: 1

   * - Learned bucket
     - Outcome
   * - below the walk's bucket
     - the entry stays
   * - equal to the walk's bucket
     - the learn is rejected as in flight and counted in LEARN_IN_FLIGHT
   * - above the walk's bucket
     - the entry is inserted and the walk removes it when it gets there

Static entries, words with bad parity and static hop entries are left in place. The walk does not
promote.

Refresh
~~~~~~~

Refreshes step through the master words in the order address 0 to 255, and for each address way 0 to
7, the pointer word, overflow bank 0 and overflow bank 1. A refresh record rewrites the word at its
address (kind 6, way write for a way, overflow write without clear for a bank entry) and writes the
pointer word of the bucket with the same address. For the pointer step only the pointer is written.
A bad word is not written (Master parity, below), except in an overflow entry that the free map
holds free, which gets zero. Every master word is therefore rewritten in every replica within 2,816
refresh records, which is 2,816 slot periods when no other operation runs. The repair bound under
load is derived in the specification's Refresh section.

Master parity
-------------

Every word that an operation reads is checked for even parity. A pointer word is also bad when
bits 30:18 are not zero. A learn, command or flush step treats a bad way as occupied and matching
nothing, a bad hop entry as an occupied hop matching nothing, and a bad pointer word as two
occupied hops. A refresh sends no write of a bad word. Its write enable in the record is 0, and
the record still goes out with the other writes. WRITE_KEY and DELETE_KEY rewrite bad words as
their table of outcomes shows, so a master upset never reaches a replica.

No hop names a free overflow entry, so no command reads it and only the refresh can find it bad.
When the refresh step of an overflow entry reads a bad word and the bank's free map holds that
entry free, the record has the overflow write enable set and an entry word of zero, and the master
is written with zero, which is what every free entry holds. The free map and OVF0_FREE and OVF1_FREE
do not change, because the record has no clear bit and is not a spill. MASTER_PARITY counts the bad
read once, and the next pass reads a good word. Without the write, a free entry made bad by an
upset (or by ERR_INJ with bits 2 and 3 on the refresh of a free entry) would be counted again in
every pass until a spill took it. An entry in use that reads bad is still left unwritten, and its
record carries the same fields as before.

MASTER_PARITY counts operations whose read found at least one bad word. For a refresh only the
words it would rewrite count. MASTER_ERR then holds the place of the first bad word, in the order
ways 0 to 7, pointer, hop 0, hop 1 (for a refresh, the refreshed word before the pointer).

Error injection
---------------

ERR_INJ with bit 2 set and bit 3 clear arms an injection for the pipe in bits 1:0. The next
record that writes an entry word (way write enable, or overflow write enable without clear)
carries bit 110 and the pipe in bits 112:111, and bit 2 clears when that record is built. The
master is written without the injection. Refresh records count as entry writes, so the injection
normally goes out within one or two periods.

With bit 3 also set, the injection goes into the master copy alone. That record goes out with bits
112:110 at zero and a good entry word, and the master writes the word with bit 63 inverted. No
replica sees an error. The next operation that reads the word finds it bad (Master parity). On a
quiet table that is the refresh, within one pass, and the refresh does not copy the bad word into
the replicas. Bit 3 keeps its value when bit 2 clears.

Registers
---------

The registers are those of the Tomball-FDB interface, target 8. Reads and writes other than CMD
are answered two cycles after the request is on ``rb_req_i``. These points are specific to the
engine:

.. list-table::
   :header-rows: 1

   * - Register
     - Detail
   * - STATUS
     - bit 0 is 1 once the sweep has ended (cycle 257, read as in the replica chapter,
       Initialization sweep), bit 1 from a table command's CMD write to
       its response, bit 2 while the walk is active, bit 3 after a WRITE_KEY or DELETE_KEY that
       rewrote a bad word, until the next CMD write of codes 1 to 5
   * - ENTRY
     - bits 10:0 are writable; WRITE_KEY ignores bit 10
   * - MASTER_ERR
     - 11:8 place (0 to 7 way, 8 and 9 overflow bank 0 and 1, 10 pointer word), 7:0 the SRAM
       address of the word (the bucket for a way or the pointer, the overflow index for a bank
       entry); the last error is kept until the next core reset
   * - DELETES
     - delete and flush records, not promotes
   * - MASTER_PARITY
     - once per operation, as above
   * - OVF0_FREE, OVF1_FREE
     - 256 after reset

A read of CMD, a read of an unused offset and a write to a read-only register are answered with
the error bit.

Reset
-----

A core reset clears the queues, the pending command, the walk, the in-flight key, the registers
and the counters, and sets both free lists to all free. Requests on ``lrnN_i`` and ``rb_req_i``
are taken from cycle 1 on, and earlier ones are dropped. Table commands written during the sweep
wait for the first period after the start-up hold (Answer time, above).
