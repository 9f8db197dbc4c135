Tomball-FDB design review
=========================

The plan was read against the specification by working concrete cases through it, and every fault
that a case could show is listed here with its fix. Rows D1 to D11 came from the first reading, R1
to R7 from a second one, and R8 to R15 from a reading of the changes made after RTL freeze (slice
number, refresh share, counter clearing, hop-entry order, ``lk_hold`` port register and reset
cases). Rows marked open are not fixed yet, and their fix column gives the proposed fix. A test is a
run of ``tb/fdb_tb.sv`` with the named plusarg. All twelve runs pass at the top, replica and
central engine levels (Results, below).
The scripts named in the table exist, and the layout runs are the first routed pass of every level
(runs/fdb_partitions_routed.rst, runs/fdb_top_routed.rst).

These cases were worked and held: the write wavefront for spill, promote, delete and modify, edge
by edge, the two-cycle delay of the east update branch against the key skew, 9 cycles of latency on
every pipe, 1.211 G lookups/s against 1.190 G/s, and the channel routes of keys and results.

In the changes after freeze these cases held: the node addresses of the 16 slices (0x50 to 0x5F,
each used once), refresh records at most eight periods apart with the repair bound of 22,528 slot
periods, the walk's 2,341 periods alone and 5,462 with learns on four pipes, learns at seven
periods in eight outside a walk and one in two during one, the lookup rate of 1.211 G/s, which the
refresh share does not touch, and the ``lk_hold`` edges after a core reset (``slot_o`` falls at
edge 289, ``lk_hold`` at 290, the first key looked up is sampled at 293, and the first held cycle
is announced at 321 for the record at 324).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A host learned on pipe 0 moves to pipe 1 and back. Its key is still in rep0's filter, so
       every learn after the move back is dropped and its traffic keeps going to pipe 1. A deleted
       key, and one rejected as in flight, stay unlearnable the same way.
     - high
     - The filter matches key and destination together, an entry expires 1,024 cycles after it is
       written, and the flush and a core reset clear every filter.
     - test=learn and test=flush, pass at 54840f6, and test=reset_core, in which keys requested
       just before a core reset are learned again after it, pass at 6fa9858. At 4d32bb4 test=flush
       also sends a key through filter entry 29 just before the flush and requests it again
       after the filter clear
   * - D2
     - ``lk_hold`` raised in the held cycle itself reaches the port after that cycle's key. A
       source that registers it also idles a good cycle in every 32, which gives
       1.25 GHz x 30/32 = 1.172 G/s, below the 1.190 G/s needed.
     - high
     - ``lk_hold`` announces the held cycle two cycles ahead and resets to 1.
     - test=workload with a registered ``lk_hold`` (1,210.9 M/s measured, at least 1,190 M/s
       required) and test=held, pass at 54840f6
   * - D3
     - The four replicas are one block with identical ports, so rep2 formed the destination
       {0, tag} and saw every hit as a station move. A core reset also cleared the ring-set base,
       so keys learned after it got the wrong half.
     - high
     - A static ``pipe_i`` tied per instance and a static ``half`` strap that no reset clears. The
       destination is {half, pipe, tag}.
     - test=learn and test=reset_core, pass at 54840f6
   * - D4
     - Emptying a bucket of ten entries takes eight records and the table up to 2,048. Either
       learning stops for 52 us and every candidate is dropped for lack of credit, or a learn meets
       the walk in one bucket with no stated outcome.
     - medium
     - The walk sends one record per slot period, alternating with learns. A learn behind the walk
       stays, a learn into the bucket under the walk is rejected as in flight, and a non-static one
       ahead of it is removed when the walk gets there. Without that lock the message model finds
       a learn into the bucket under the walk after the walk has started (model notes). With four
       pipes such a learn can follow every flush record, so the walk need not leave the bucket and
       the bound of 2,048 records fails.
     - test=flush passes at 54840f6, with learns behind and ahead of the walk, and at 5ef53a9
       with a learn into the bucket under the walk, which is counted as in flight. The same test
       fails on a copy of the engine without the lock.
   * - D5
     - A core reset after the ring side has sampled the core's response request clears the
       response data, and the ring wraps reset data in a frame with a good FCS. A core reset after
       the acknowledge leaves the ring waiting indefinitely.
     - high
     - Each reset is also synchronized into the other domain, a handshake half holds its request
       and data until it sees the acknowledge or the other side's reset, and the node answers 0x9E
       while the core is in reset. Minimum length 12 ``ring_clk`` periods.
     - test=reset_core, test=reset_ring and test=reset_both, each at the minimum length in every
       cycle of a transfer, pass at 54840f6
   * - D6
     - Keys presented during reset were to be answered with the error bit, but the key stations
       are in reset themselves, so no result could come.
     - medium
     - Keys presented during reset are not accepted and get no result. Keys presented during the
       sweep get error results at the fixed latency.
     - test=reset_core and test=held, pass at 54840f6
   * - D7
     - An upset in one replica word (rep2, bucket 17, way 5, a static entry) errors every rep2
       lookup of that bucket indefinitely, because the engine writes replicas only on a change.
     - medium
     - Idle slots carry refresh records, replica parity errors are counted, and ERR_INJ injects a
       parity error into a chosen replica.
     - test=parity passes at 54840f6 (repair time in Results)
   * - D8
     - At about 1.5 W/mm2 a 100 um bump pitch gives about 4.9% static drop, against the top's 2%
       share.
     - high
     - Bumps at most 50 um apart per rail on M9, each a 16 um pad-sized source.
     - IR summing script (scripts/ir_sum.py); on the first routed top 4.43% (VDD) and 4.44%
       (VSS) end to end, the top's share 3.95% and 4.00%: open (runs/fdb_top_routed.rst)
   * - D9
     - A key station hung from the H-tree riser sees the clock at about 160 ps and rep2's port
       flop at about 330 ps. That is 170 ps of skew and a hold miss of about 95 ps at SS on some
       600 bits.
     - high
     - One insertion target for every sink. A station's tree hangs from the tap of the partition
       that it feeds, within 20 ps of the target. Partition means agree within 15 ps, and
       partition ports take -60 ps hold budgets with hold cells at their own port flops.
     - flat timing script and clock insertion and skew script (scripts/flat_timing.tcl,
       scripts/clock_report.tcl, runs/fdb_top_routed.rst); on the first routed top the stations
       stand up to 438.6 ps off, since the tree builder moved their roots from the taps: open
   * - D10
     - M6 and M8 are both horizontal, and the partitions' M6 straps fall at different phases in
       rep0, the flipped rep1 and the engine, so no M8 pattern lands on VDD in all of them.
     - medium
     - Vertical M7 straps over the partitions and channels join M8 to each partition's M6.
     - signoff grid and ir at the top, and the IR summing script (runs/fdb_top_routed.rst)
   * - D11
     - With a single update port the east branch runs 372 um round the strip through the south
       channel beside the keys and the clock root, or through the engine as an undeclared
       feedthrough.
     - medium
     - ``upd_west_o`` and ``upd_east_o``, each with its own port register.
     - top global route, which has no horizontal capacity over the strip and ends without
       overflow (runs/fdb_top_routed.rst)
   * - R1
     - A master word upset in the field is copied into all four replicas by the next refresh, so
       one upset errors that bucket on every pipe.
     - medium
     - Every master read is parity checked, and a bad word is never broadcast. It is recorded in
       MASTER_ERR and counted, and the CPU rewrites the key.
     - test=parity passes at 54840f6. It also makes both hop entries of one bucket bad in the
       master and checks that WRITE_KEY of a new key rewrites hop 0's entry alone and a
       DELETE_KEY of an absent key then clears hop 1's
   * - R2
     - The top port delays named no clock reference. The insertion delay is most of a period, so
       a chip that times keys from the clock port can be off by up to 595 ps.
     - medium
     - The I/O clock is ``clk`` with a latency equal to the mean insertion delay at the top's port
       registers, stated at SS and FF. It is in the constraints and in doc/interface.rst.
     - flat timing script against the I/O clock (scripts/flat_timing.tcl)
   * - R3
     - After a ring reset alone, the response of a command that the core had already taken
       crosses to the new ring half and answers the next request with old data and a good FCS.
     - high
     - A response of a command in progress at the ring reset is discarded, and the core takes no
       new command until that one has finished.
     - test=reset_ring passes at 54840f6
   * - R4
     - Limits of 3% at each level let a cell see 3% + 3% = 6% end to end.
     - high
     - Closed. The locked limits hold the split: ``ir_drop_pct`` is 2.0 for fdb_top and 1.0 for
       fdb_replica and fdb_central, so each level signs off against its own share, and
       scripts/ir_sum.py sums the two levels' drops per rail against 3%.
     - IR summing script (runs/fdb_top_routed.rst)
   * - R5
     - The node address is ``{0x28, half}``, so the eight slices of a half share one address. On
       a ring through several slices of a half, the first one takes every command, and the others
       cannot be reached.
     - high
     - Closed. A static three-bit ``slice_number`` strap joins ``half`` in the address, which is
       now ``{0x5, slice_number, half}``, 0x50 to 0x5F, one per slice. Slice 0 keeps 0x50 and
       0x51. A frame for another slice is forwarded unchanged and unanswered, like any frame for
       another node.
     - test=ring, which runs with +slice=5 at every level, so every command of the run goes to
       0x5A. Reads, writes and a bad FCS addressed to the seven other slices of half 0 and to
       slice 5 of half 1 leave unchanged one ring cycle later, get no response, and change neither
       KEY_LO nor the node's counters. The model's self-test checks the address map.
   * - R6
     - Refresh takes only slots that nothing else uses, so during a flush (up to 4,096 slot
       periods with learns) or heavy learning a replica upset can stay far longer than 72 us.
     - low
     - Closed. After seven records of other kinds in a row the next period carries a refresh,
       ahead of commands, flush steps and learns, so refresh records are at most eight slot periods
       apart. A replica upset is repaired within 2,816 x 8 = 22,528 slot periods (576.7 us) under
       every load, counted from the slot of the record that wrote the word. One period in eight
       keeps the learns at seven in eight outside a walk and at every other period during one
       (specification, Refresh). Every other slot would stop the walk under learns. An idle engine
       sends only refresh records, so its repair time and the parity run's window are unchanged.
     - test=parity on an idle engine, and test=flush under load: a second walk over a band of
       full buckets, with learns on all four pipes, and an upset injected into a way that the
       walk clears just ahead of the refresh pointer. The run prints
       ``refresh_repair_loaded_slots`` (165 slot periods, with one refresh in eight periods
       while the upset waits) and fails above 22,548 or with fewer refreshes than one in eight
       periods. The reference model's self-test holds the spacing and the learn shares.
   * - R7
     - ERR_INJ could corrupt only a replica's write, and the testbench cannot reach inside the
       design, so no run could make a master word bad and R1's fix went untested.
     - medium
     - ERR_INJ bit 3 corrupts only the master copy, and the record goes out with a good word.
     - test=parity passes at 54840f6. No pipe gets an error result, MASTER_PARITY and
       MASTER_ERR report the word once the refresh reads it, and READ_POS of it answers with the
       error.
   * - R8
     - A master word of a free overflow entry goes bad, by an upset or by ERR_INJ with bits 2 and 3
       when the next entry write is the refresh of bank 0 index 77, which is free. Each refresh
       pass reads the word, counts it in MASTER_PARITY and writes nothing. No hop names index 77,
       so no WRITE_KEY or DELETE_KEY reads it, and READ_POS cannot reach it. The rewrite that R1
       and the specification promise cannot happen, and MASTER_PARITY grows by one every 2,816
       refresh records until a spill takes index 77 or the core is reset. For a bank entry in
       use, MASTER_ERR gives the index but not the bucket, so the CPU has to search the buckets
       for one whose hop names it.
     - medium
     - Closed in the RTL and the bench, not yet in a layout. Since aab1b3e a refresh that reads a bad word in an overflow
       entry that the free map holds free writes zero into the master and sends the zero word,
       since a free entry holds zero. MASTER_PARITY counts that read once and the free counts do
       not change. An entry in use is left as before. The interface says how a bad entry in use
       is found (READ_POS of place 8 or 9 answers with the error bit in the bucket whose hop names
       it) and cleared. The reference model follows (runs/review_r8_r9.rst).
     - test=parity, a phase on the idle engine: ERR_INJ bits 2 and 3 act on the refresh of
       free bank 0 index 8. MASTER_PARITY reads 1 after that pass and is unchanged by the next,
       and OVF0_FREE is unchanged. Fails on the engine before aab1b3e, passes after (fdb_central
       and fdb_top benches, runs/review_r8_r9.rst)
   * - R9
     - Bucket 17 has eight good ways, key A at bank 0 index 42 through hop 0 and key B at bank 1
       index 200 through hop 1, and both master overflow words are bad. DELETE_KEY of B matches
       nothing and no way is bad, so its record clears index 42 and hop 0. The replicas lose A and
       still return B with its old destination. The engine's command table answers this DELETE_KEY
       without the error bit, because a bad word was found, and the interface's table answers it
       with the error bit, because B is not in the master. In neither case is the CPU told that B is
       still looked up. From the same start, two WRITE_KEY of B put B into index 42 and then modify
       it there, so B is found twice on all pipes and hop 1 stays bad, although the interface says
       that a second WRITE_KEY of the bucket rewrites it. WRITE_KEY with a bad pointer and eight
       full ways frees both hops and gets the error bit from the engine, while the interface gives
       the error only for a full bucket.
     - medium
     - Closed in the RTL and the bench, not yet in a layout. doc/interface.rst holds the one table of WRITE_KEY and
       DELETE_KEY outcomes, taken from the engine, with the hop or entry freed, the error bit and
       STATUS bit 3 of each case, and the specification cites it. Since aab1b3e STATUS bit 3 is
       set after a WRITE_KEY or DELETE_KEY that rewrote a bad word, and cleared when the next
       command starts. The CPU then sends DELETE_KEY of a key absent from the bucket until the bit
       stays clear, and repeats its own command (runs/review_r8_r9.rst).
     - test=parity, two phases with A at bank 0 index 5 and B at bank 1 index 2, the master
       words made bad on the spill of B and a modify of A. DELETE_KEY of B, and from the same
       start two WRITE_KEY of B, each answered as the table says with bit 3 set, then the
       procedure. B is absent (or found exactly once) on all four pipes after it, and both
       free counts end at 256. Fails on the engine before aab1b3e, passes after
       (runs/review_r8_r9.rst)
   * - R10
     - Only the replicas state the cycle in which a write clears a counter. At the ring node, a
       write of BUSY_DROPS taken in ring cycle t is held until its response in t+3, so a command
       for the node in t+1 is a busy drop. BUSY_DROPS then reads 1 if the clear falls in t or
       t+1 and 0 if it falls in t+2 or t+3, and no document says which. If the clear falls in t,
       no FCS error can share its cycle, since one frame arrives per cycle. The twelve engine
       counters have neither an event cycle nor a clear edge, so a clear of REFRESHES on an idle
       engine, which counts once per period, reads 0 or 1 by an alignment that nothing fixes.
       ERR_INJ has the same gap. An arming write in the cycle in which a record clears bit 2 has
       no stated outcome, and "a few cycles before its slot" is not a number. A clearing write
       also loses the events between the last read and the clear, against the interface's
       sentence that it never loses one.
     - medium
     - Closed. The interface gives the edges, from the RTL as it stands. A partition clears a
       counter at the edge ending r+1 for a write on ``rb_req_i`` in r. For an operation
       selected in S+2 the engine counts LEARN_TAKEN at the edge ending S+3 and its other
       counters at S+10, and a refresh that follows an operation without a record at S+19. The
       node clears at the edge ending t+1 for a write taken in ring cycle t, so the busy drop of
       a command in t+1 is counted after the clear and BUSY_DROPS reads 1. ERR_INJ bit 2 clears
       at the edge ending S+11 (S+20 for that refresh), and a write at that edge wins. An event at the clearing edge is counted after the clear, and
       the interface now says that read-then-clear loses the events between the last read and
       the clear.
     - Run test=ring,seed=6,slice=5,counter_clear (``+counter_clear`` runs the counter_clear task
       after the ring run, since sign-off allows twelve runs), passing with the testbench of 011a3de
       at the top, central engine and replica levels. It clears REFRESHES, LEARN_TAKEN, INSERTS,
       MODIFIES, LEARN_IN_FLIGHT, SPILLS, LEARN_FULL, MASTER_PARITY, LEARN_SAME, FLUSH_RECORDS and
       DELETES at their event edge and one edge later and reads 1 and 0, REFRESHES also after a
       learn without a record. FCS_ERRORS and BUSY_DROPS read 1 with an event in t+1 and 0 with the
       latest one before the write. ERR_INJ armed at the edge at which bit 2 clears gives a second
       injection, and one edge earlier none. PROMOTES and RESET_ERRORS cannot meet a clear. The run
       fails on an RTL copy whose counters drop an event at the clearing edge and whose ERR_INJ
       clear wins over a write, and on a testbench copy that expects each engine edge one cycle
       later.
   * - R11
     - All four pipes learn, so the last seven records are learns. A WRITE_KEY reaches the
       engine's ``rb_req_i`` in S+1, one cycle too late for S+2. The next period goes to the due
       refresh, so the command is selected in S+66, its record goes out in S+96 and it is
       answered in S+106, 105 cycles (84 ns) after the write. The ring reset example of the top
       still says that a command waits in the engine for up to three slot periods (77 ns), and no
       document gives the longest answer time that a CPU time-out must exceed.
     - low
     - Closed. The engine section of the specification (Central engine, Answer time) states the
       longest waits from ``rb_req_i`` to ``rb_rsp_o``: 105 cycles (84 ns) for a command with a
       record and 76 (60.8 ns) for READ_POS and FIND_KEY. A command written during the start-up
       hold is answered in engine cycle 331, or 302 without a record, so up to 330 cycles
       (264 ns). A CPU time-out must exceed 125.4 ns, or 305.4 ns after a core reset. The
       example of the top uses 105 cycles (84 ns).
     - test=learn at every level: on an idle engine eight learns make seven learn records in a row,
       and a WRITE_KEY reaches ``rb_req_i`` in S+1 of the seventh. Its record is seen in S+96, the
       run prints ``command_answer_cycles`` (105) and fails above or off 105, and its response
       leaves ``ring_o`` exactly eight ring cycles later, against its frame, than that of a
       reference WRITE_KEY answered 55 cycles after its write. Passes at cf87b42 (``signoff run
       --only design,bench`` at the top, replica and engine levels). Fails with a bound of 104, and
       at 73 cycles on a copy of the engine whose commands go ahead of the due refresh. The start-up
       figures are from simulation of a WRITE_KEY, FIND_KEY, READ_POS and DELETE_KEY written in
       engine cycle 62.
   * - R12
     - R5 and R6 are closed on runs that do not exist. A node that compares only the fixed
       nibble and ``half``, the fault of R5 itself, passes all listed runs, because each run
       addresses its frames with the slice's own number and none sends a frame for another
       slice of its half. An engine whose due-refresh count never fires passes test=parity,
       because on an idle engine each record is a refresh anyway.
     - medium
     - Closed. The runs exist and pass (below); R5 and R6 name them.
     - test=ring runs with +slice=5 and sends reads, writes and a bad-FCS frame to the seven
       other slices of its half and to slice 5 of the other half, 40 frames that must leave
       unchanged and unanswered. test=flush has a second flush with learns on all four pipes
       and an injected replica upset; it prints FIGURE refresh_repair_loaded_slots (165 slot
       periods at 4d32bb4) and fails above 22,548 or with fewer refreshes than one in eight
       periods. Both pass at every level (tb2 merge, coverage 97.78% lines and 98.34% branches at the top).
   * - R13
     - The reset cases start from points of traffic that the seed picks, while the
       specification asks for a random start state. States that no traffic reaches are not
       reset at the minimum length in any run, for example the power-up state in which the node
       holds a command, the core half holds ``cross_ack`` high with ``cross_req`` low, and a
       replica's three-bit credit count is 7.
     - low
     - Closed. test=reset_both starts from the simulator's random initial values
       (``+verilator+rand+reset+2`` with ``+verilator+seed`` 12, 13 and 14 at the top, replica and
       engine levels). Both resets fall together just after time 0 and are held for exactly 60 ns,
       as at power-up. The reset runs other than this first round keep their zero start.
     - test=reset_both: the first round fails if every register output bit (results, ``ring_o``,
       ``lk_hold``) reads 0 before the resets (76 to 85 of 162 read 1), then checks the edge rules
       of keys in every cycle and of frames at ring edges 1 to 4, 4 credits in every replica, an
       idle engine with both free counts at 256, and the node's counters. Passes at cf87b42
       (``signoff run --only design,bench`` at the top, replica and engine levels). Fails without
       the option, and in the first round on a copy of the ring node whose state register has no
       reset (from a zero start the same copy fails only in a later round).
   * - R14
     - NODE_STATUS is said to lag the core reset by up to 3 ``ring_clk`` cycles on assertion and
       by 3 ``clk`` plus 3 ``ring_clk`` cycles on release. By the top's reset tables,
       ``core_rst_n`` falls up to 3 ``clk`` edges after ``rst_n`` (2.4 ns) and rises up to 5
       edges after it when the rise falls in the capture window (4.0 ns), and the node sees it up
       to 3 ring edges later. The lag is therefore up to 17.4 ns on assertion, against 15 ns
       stated, and 19.0 ns on release, against 17.4 ns. The minimum reset length is also derived
       twice with different worst cases. The specification sums 3 + 7 + 2 = 12 ring periods
       with no margin, while the top section finds 24.8 ns as the longest case and says that
       12 periods leave more than twice that.
     - low
     - Closed. The interface (Ring node registers) gives the lag: NODE_STATUS shows the new state
       for a read taken more than 3 ``clk`` plus 3 ``ring_clk`` periods (17.4 ns) after ``rst_n``
       falls and 5 ``clk`` plus 3 ``ring_clk`` periods (19.0 ns) after it rises, and never before
       5.8 and 7.4 ns. The minimum length is derived once, in the specification (Initialization and
       resets), as 2.4 times the longest case of 24.8 ns, and the top section cites it.
     - test=reset_core: 24 core resets of exactly 60 ns, each with a NODE_STATUS read taken 0.2 to
       26 ns after the fall and another after the rise, checked against both bounds. RTL simulation
       shows the change between 6.08 and 6.58 ns after the fall and between 7.77 and 9.26 ns after
       the rise. Passes at cf87b42 (``signoff run --only design,bench`` at the top, replica and
       engine levels). Fails on a copy of the ring node that reads NODE_STATUS three ``ring_clk``
       cycles later.
   * - R15
     - The integration notes tell chip integration that sign-off checks 3% at each level and
       that the summing script is not written yet. The specification (IR drop) and R4 say that
       sign-off holds the top to 2% and each partition to 1%, and that scripts/ir_sum.py sums
       the two levels against 3%. A chip budgeted from the notes allows 3% + 3% = 6% at a cell,
       the case of R4.
     - low
     - Closed. The power paragraph of the integration notes states the 2% and 1% shares held by
       sign-off and the sum against 3%, as the specification does.
     - IR summing script (runs/fdb_top_routed.rst). The notes are read against the
       specification's IR drop section.

Results
-------

The mutant figures below are those of runs/fdb_central_mutants.rst, taken at e577555 for the
central engine and the top and at 4d32bb4 for the replica, after test=flush got its check of filter
entry 29 across the flush's filter clear. Each level runs the same twelve testbench runs, and the
testbench figures are from 4d32bb4. The mutant bars of sign-off are 85% of 30 mutants over all
modules and 70% of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Testbench runs
     - Mutants caught (bar 26 of 30)
     - Control mutants caught (bar 14 of 20)
   * - top
     - 12 of 12 pass
     - 30 of 30
     - 19 of 20
   * - replica
     - 12 of 12 pass
     - 28 of 30
     - 20 of 20
   * - central engine
     - 12 of 12 pass
     - 29 of 30
     - 18 of 20

The parity run measured the repair at 2,819 slot periods (2,818 with the tests added at 5ef53a9), counted from the ring write that arms
ERR_INJ to the last error result. The bound of 2,816 counts from the record that carries the bad
word, so the measurement also contains the write's trip through the ring node, the crossing and
the register bus, and the wait for the next record that writes an entry word. The testbench
therefore accepts 2,815 to 2,824 slot periods, one below the bound for rounding and eight above it
for that lead time. The refresh share of R6 costs nothing on an idle engine, so the window stands,
and the run measures 2,818 slot periods with it.
