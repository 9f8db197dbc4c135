Lookup replica
==============

The lookup replica (``fdb_replica``) holds one copy of the slice table and answers one key a cycle
for its pipe. It hashes the key into a bucket and a residual, reads the eight ways and the pointer
word of the bucket, then the two overflow entries that the pointer names, and returns the result five
cycles after the key arrived. Update records from the central engine are written in the update slot,
in place of the held key's own SRAM accesses. Source-address lookups that miss, or that find the host
on another port, pass a learn filter and leave as learn requests on a credit link. A small register
slave gives the ID, the status and the event counters.

Field positions of every port, word and record are those of the Tomball-FDB interface specification
(Partition ports, Words and records). In this document cycle n is the cycle in which a value is on an
input port, and "the edge ending cycle n" is the clock edge that samples it.

Ports and parameter
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use in the replica
   * - ``clk``
     - 1
     - in
     - clock of every register and of the eleven SRAMs
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, registered at the port (``reset_n``)
   * - ``key_i``
     - 68
     - in
     - key, registered at the port
   * - ``res_o``
     - 20
     - out
     - result, from a port register
   * - ``upd_i``
     - 130
     - in
     - update port, registered at the port
   * - ``lrn_o``
     - 70
     - out
     - learn request, from a port register
   * - ``lrn_credit_i``
     - 1
     - in
     - credit return, registered at the port
   * - ``rb_req_i``
     - 50
     - in
     - register request, registered at the port
   * - ``rb_rsp_o``
     - 34
     - out
     - register response, from a port register
   * - ``half_i``, ``pipe_i``
     - 1, 2
     - in
     - static straps, registered at the port and never reset
   * - ``test_mode``
     - 1
     - in
     - test enable of the learn filter's clock gates
   * - ``scan_en``, ``scan_in``
     - 1, 4
     - in
     - unused until scan insertion
   * - ``scan_out``
     - 4
     - out
     - tied low until scan insertion

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Range
     - Meaning
   * - ``LEARN_FILTER_ENTRIES``
     - 32
     - 16 to 32
     - entries of the learn filter

The top never overrides the parameter. A different size is set by editing its default.

Lookup pipeline
---------------

A key on ``key_i`` in cycle n gives its result on ``res_o`` in cycle n+5. Keys are accepted in
every cycle. The table below gives the cycle in which each stage works on that key.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - 1
     - n
     - key port register loaded at the edge ending cycle n
   * - 2
     - n+1
     - hash of the key (``fdb_hash``); the bucket drives the address of the eight way SRAMs and the
       pointer SRAM, and the residual is registered
   * - 3
     - n+2
     - each way word is compared with the residual (valid bit and 52 residual bits) and its parity
       checked, the pointer parity is checked, and the two hop indexes drive the overflow bank
       addresses; the hit vector, each way's destination and static bit, the hop valid bits and one
       parity flag are registered
   * - 4
     - n+3
     - the overflow words are compared and checked where their hop is valid, and the hits are
       combined into a hit flag, a more-than-one-hit flag, the destination and the static bit
   * - 5
     - n+4
     - result formed and loaded into the ``res_o`` register, counters updated, learn candidate
       compared with the learn filter

The SRAM input registers are the stage boundaries of stages 2 and 3. Every SRAM is enabled in every
cycle, because a lookup is expected in nearly every cycle and a read with the enable low returns
unknown data.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - valid
     - error
     - hit
     - static, destination
   * - key valid low
     - 0
     - 0
     - 0
     - 0
   * - held key (slot or sweep)
     - 1
     - 1
     - 0
     - 0
   * - parity error in any word read
     - 1
     - 1
     - 0
     - 0
   * - two or more hits (ways and hops together)
     - 1
     - 1
     - 0
     - 0
   * - exactly one hit
     - 1
     - 0
     - 1
     - those of the entry
   * - no hit
     - 1
     - 0
     - 0
     - 0

The SA flag and tag of the key are returned in every result with valid high. A result with valid low
is all zero, which is stricter than the interface requires. The words read by a lookup are the eight
way words and the pointer word, always, and the overflow word of each hop whose valid bit is set in
the pointer word. A way hit and an overflow hit of the same key count as two hits, so the way's entry
is never returned in that case. A bad pointer parity makes the result an error even when the hops it
names look valid.

Update slot
-----------

The slot bit of ``upd_i`` in cycle n marks the key on ``key_i`` in cycle n as held. That key is not
looked up, and its result has the error bit. When the valid bit is also high, the record's check bits
(``fdb_pkg::record_check``) are right, and the initialization sweep has ended, the record is applied:

.. list-table::
   :header-rows: 1

   * - Write
     - Written at the edge ending
     - Address
     - Data
   * - way ``rec[101:99]``, when bit 102 is set
     - cycle n+1
     - bucket ``rec[90:83]``
     - entry word ``rec[63:0]``
   * - pointer, when bit 106 is set
     - cycle n+1
     - bucket
     - ``{rec[82], 13'b0, rec[81:64]}``
   * - overflow bank ``rec[103]``, when bit 104 is set
     - cycle n+2
     - overflow index ``rec[98:91]``
     - entry word, or zero when bit 105 is set
   * - learn filter, when bit 113 is set
     - cycle n+1
     -
     - every entry cleared

These are the cycles in which the held key would have read the ways and pointer (stage 2) and the
overflow banks (stage 3), so keys on ``key_i`` up to cycle n-1 see the table wholly before the record
and keys from cycle n+1 wholly after it. A spill or a promote therefore never shows its entry twice
or nowhere. The held key's own SRAM reads return the old words and are not used. The kind field is
not decoded, and a record writes exactly what its enables select.

When the injection enable (bit 110) is set and bits 112:111 equal ``pipe_i``, bit 63 of the entry
word is inverted wherever this replica writes the entry word (the way write and an overflow write
without clear). A cleared overflow word and the pointer word are written as given. Other replicas
write the record unchanged.

A record with wrong check bits writes nothing and increments RECORD_ERRORS. A record whose slot
falls in the sweep is treated the same way, since the sweep owns every SRAM port. Outside a slot the
valid bit and the record are ignored.

Initialization sweep
--------------------

Let cycle 0 be the first cycle whose ending edge samples ``rst_n`` high. That edge loads the reset
port register, so the replica's logic first runs at the edge ending cycle 1. Word i of all eleven
SRAMs is written with zero at the edge ending cycle i+1, for i from 0 to 255, so the table is empty
after every reset. STATUS bit 0 is 1 from cycle 257, so a read in cycle 256 already returns 1.

.. list-table::
   :header-rows: 1

   * - Input in cycle
     - Outcome
   * - key in cycle 0 or earlier
     - dropped, no result
   * - key in cycle 1 to 255
     - error result at the normal latency, counted in HELD
   * - key in cycle 256 or later
     - looked up (unless held by a slot)
   * - record in a slot of cycle 1 to 255
     - not written, counted in RECORD_ERRORS

The central engine holds the slot bit high through the same sweep, so no key is looked up early in a
normal system either way.

Learning
--------

A learn candidate is a key with valid and SA flag set whose result has no error and that either
missed or hit a non-static entry whose destination differs from ``{half_i, pipe_i, tag}``. The
candidate's request is that destination with the 60-bit key.

For a key on ``key_i`` in cycle k, the candidate is compared with every filter entry and with the
candidate one cycle ahead of it in cycle k+4, and decided in cycle k+5. A sent request is on
``lrn_o`` (valid high for one cycle) in cycle k+6 and is written into the filter at the edge ending
cycle k+5, over the oldest entry (entries are replaced in the order they were written). The decision
is made in this order:

1. Dropped and counted in LEARN_FILTERED when its key and destination equal those of a live entry,
   or those of the candidate sent in cycle k+4, which is how a burst of one source gives exactly one
   request.
2. Dropped and counted in LEARN_NO_CREDIT when no credit is held. The filter is not written.
3. Otherwise sent, counted in LEARN_SENT, one credit used.

An entry written at the edge ending cycle w is live for decisions in cycles w+1 to w+1024 and
expires at the edge ending cycle w+1024. In key terms, a request sent for the key of cycle k filters
the same key and destination presented in cycles k+1 to k+1024, and the same pair presented in cycle
k+1025 is a new candidate. The entry stores the value of a free-running 10-bit counter when it is
written and expires when the counter comes back to that value. A filter clear by a record in the slot
of cycle n applies to decisions from cycle n+2 on, which are the keys of cycle n-3 and later. A
request sent at the same edge as the clear is not kept in the filter, and the candidate after it is
not compared with it either. A core reset empties the filter
as well, so after it a key and destination that were requested before the reset are a new candidate.

The replica holds 4 credits after reset. One credit is used by every request sent, and one is
returned for every cycle in which ``lrn_credit_i`` is high. A credit returned in cycle c can be used
by the decision of cycle c+2. The credit count is three bits wide and is not checked for overflow,
because the central engine never returns more credits than it received.

Registers
---------

A request is for this replica when valid is set and address bits 15:12 equal ``pipe_i + 1``. A
request on ``rb_req_i`` in cycle r gets its response on ``rb_rsp_o`` in cycle r+2, for one cycle.
Requests for other targets get no response from this replica.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x000
     - ID
     - R
     - 0xFDB10000 plus ``pipe_i``
   * - 0x004
     - STATUS
     - R
     - 0 sweep done, 3:1 credits held
   * - 0x008
     - LOOKUPS
     - counter
     - keys with valid set that were not held
   * - 0x00C
     - HITS
     - counter
     - results with the hit bit
   * - 0x010
     - ERRORS
     - counter
     - looked-up keys with a parity error or more than one hit
   * - 0x014
     - HELD
     - counter
     - keys with valid set in a slot or in the sweep
   * - 0x018
     - LEARN_SENT
     - counter
     - requests sent
   * - 0x01C
     - LEARN_FILTERED
     - counter
     - candidates dropped by the filter
   * - 0x020
     - LEARN_NO_CREDIT
     - counter
     - candidates dropped for lack of credit
   * - 0x024
     - PARITY_ERRORS
     - counter
     - looked-up keys that read a word with bad parity
   * - 0x028
     - RECORD_ERRORS
     - counter
     - records in a slot not written, for bad check bits or during the sweep
   * - 0x02C
     - RECORDS
     - counter
     - records written (valid, in a slot, good check bits, after the sweep)

The response has the error bit, and zero data, for an offset beyond 0x02C, an offset that is not a
multiple of 4, and a write to ID or STATUS. A read returns the register value in cycle r+1, so a
counter read includes the events counted up to the edge ending cycle r. A write to a counter clears
it at the edge ending cycle r+1 and gets zero data. An event counted at that same edge is kept, so
the counter reads 1 afterwards. Keys with valid low are never counted, even when their reads found
bad parity.

Lookup events are counted at the edge that loads the result into ``res_o`` (ending cycle k+4 for a
key of cycle k), learn events at the decision edge (ending cycle k+5) and record events at the edge
ending cycle n+1 for a slot in cycle n.

Clock gating and test
---------------------

Each learn filter entry keeps its key, destination and write time in registers behind its own
``fdb_clock_gate``, enabled only in the cycle in which the entry is written. The entry's live bit
is on the free-running clock, because expiry and clear change it. ``test_mode`` drives the test
enable of every gate. Scan chains are inserted after synthesis, so ``scan_out`` is tied low in the RTL.

Timing
------

The replica runs at 0.8 ns. The tightest stages are the two that start at an SRAM output, whose
clock-to-data time is about 240 ps after derating:

* Stage 3 compares 52 residual bits and a 64-bit parity tree for each of the eight ways, whose
  macros sit on both sides of the logic band, and also drives the overflow bank addresses from the
  pointer word through a two-level multiplexer, with 50 ps of SRAM setup.
* Stage 4 compares the two overflow words and combines all hits before the stage register.

The final result fields (error, hit, zeroing) are formed in stage 5 in front of the ``res_o``
register, and the learn filter's 69-bit compare over all entries has its own register before the
decision.
