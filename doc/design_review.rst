Tomball-FDB design review
=========================

The plan was read against the specification by working concrete cases through it, and every fault
that a case could show is listed here with its fix. Rows D1 to D11 came from the first reading and
R1 to R7 from a second one. Rows marked open have no fix decided yet. A test is a run of
``tb/fdb_tb.sv`` with the named plusarg. All twelve runs pass at commit 54840f6, at the top, replica
and central engine levels (Results, below), and again at 5ef53a9 with the tests added since. The
scripts named in the table exist, and the layout runs are the first routed pass of every level
(runs/fdb_partitions_routed.rst, runs/fdb_top_routed.rst).

These cases were worked and held: the write wavefront for spill, promote, delete and modify, edge
by edge, the two-cycle delay of the east update branch against the key skew, 9 cycles of latency on
every pipe, 1.211 G lookups/s against 1.190 G/s, and the channel routes of keys and results.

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
       written, and the flush clears every filter.
     - test=learn and test=flush, pass at 54840f6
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
     - test=parity passes at 54840f6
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
     - test=ring with a non-zero slice number (+slice=N) and a command for another slice of the
       same half, which must leave unanswered: to be written. The testbench drives
       ``slice_number`` from +slice=N and addresses its frames with it, and the model's self-test
       checks the address map.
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
     - test=parity on an idle engine. A run of a flush with learns on all four pipes and an
       injected upset, checked against the bound, is not yet in the testbench. The reference
       model's self-test holds the spacing and the learn shares.
   * - R7
     - ERR_INJ could corrupt only a replica's write, and the testbench cannot reach inside the
       design, so no run could make a master word bad and R1's fix went untested.
     - medium
     - ERR_INJ bit 3 corrupts only the master copy, and the record goes out with a good word.
     - test=parity passes at 54840f6. No pipe gets an error result, MASTER_PARITY and
       MASTER_ERR report the word once the refresh reads it, and READ_POS of it answers with the
       error.

Results
-------

The figures below are from commit 54840f6. Each level runs the same twelve testbench runs, and the
mutant bars of sign-off are 85% of 30 mutants over all modules and 70% of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Testbench runs
     - Mutants caught (bar 26 of 30)
     - Control mutants caught (bar 14 of 20)
   * - top
     - 12 of 12 pass
     - 29 of 30
     - 16 of 20
   * - replica
     - 12 of 12 pass
     - 27 of 30
     - 20 of 20
   * - central engine
     - 12 of 12 pass
     - 28 of 30
     - 17 of 20

The parity run measured the repair at 2,819 slot periods (2,818 with the tests added at 5ef53a9), counted from the ring write that arms
ERR_INJ to the last error result. The bound of 2,816 counts from the record that carries the bad
word, so the measurement also contains the write's trip through the ring node, the crossing and
the register bus, and the wait for the next record that writes an entry word. The testbench
therefore accepts 2,815 to 2,824 slot periods, one below the bound for rounding and eight above it
for that lead time. The refresh share of R6 costs nothing on an idle engine, so the window stands,
and the run measures 2,818 slot periods with it.
