Tomball-FDB design review
=========================

The plan was read against the specification by working concrete cases through it, and every fault
that a case could show is listed here with its fix. Rows D1 to D11 came from the first reading, R1
to R4 from a second one, and the rows marked open are faults whose fix is not decided yet. A test is
a run of ``tb/fdb_tb.sv`` with the named plusarg. Nothing in the table has been run yet, so every
test and run is still planned.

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
     - test=learn, test=flush (planned)
   * - D2
     - ``lk_hold`` raised in the held cycle itself reaches the port after that cycle's key. A
       source that registers it also idles a good cycle in every 32, which gives
       1.25 GHz x 30/32 = 1.172 G/s, below the 1.190 G/s needed.
     - high
     - ``lk_hold`` announces the held cycle two cycles ahead and resets to 1.
     - test=workload with a registered ``lk_hold``, rate at least 1,190 M/s, test=held (planned)
   * - D3
     - The four replicas are one block with identical ports, so rep2 formed the destination
       {0, tag} and saw every hit as a station move. A core reset also cleared the ring-set base,
       so keys learned after it got the wrong half.
     - high
     - A static ``pipe_i`` tied per instance and a static ``half`` strap that no reset clears. The
       destination is {half, pipe, tag}.
     - test=learn, test=reset_core (planned)
   * - D4
     - Emptying a bucket of ten entries takes eight records and the table up to 2,048. Either
       learning stops for 52 us and every candidate is dropped for lack of credit, or a learn meets
       the walk in one bucket with no stated outcome.
     - medium
     - The walk sends one record per slot period, alternating with learns. A learn behind the walk
       stays, and a non-static one ahead of it is removed when the walk gets there.
     - test=flush (planned)
   * - D5
     - A core reset after the ring side has sampled the core's response request clears the
       response data, and the ring wraps reset data in a frame with a good FCS. A core reset after
       the acknowledge leaves the ring waiting indefinitely.
     - high
     - Each reset is also synchronized into the other domain, a handshake half holds its request
       and data until it sees the acknowledge or the other side's reset, and the node answers 0x9E
       while the core is in reset. Minimum length 12 ``ring_clk`` periods.
     - test=reset_core, test=reset_ring, test=reset_both, each at the minimum length in every
       cycle of a transfer (planned)
   * - D6
     - Keys presented during reset were to be answered with the error bit, but the key stations
       are in reset themselves, so no result could come.
     - medium
     - Keys presented during reset are not accepted and get no result. Keys presented during the
       sweep get error results at the fixed latency.
     - test=reset_core (planned)
   * - D7
     - An upset in one replica word (rep2, bucket 17, way 5, a static entry) errors every rep2
       lookup of that bucket indefinitely, because the engine writes replicas only on a change.
     - medium
     - Idle slots carry refresh records, replica parity errors are counted, and ERR_INJ injects a
       parity error into a chosen replica.
     - test=parity (planned)
   * - D8
     - At about 1.5 W/mm2 a 100 um bump pitch gives about 4.9% static drop, against the top's 2%
       share.
     - high
     - Bumps at most 50 um apart per rail on M9, each a 16 um pad-sized source.
     - IR summing script (planned)
   * - D9
     - A key station hung from the H-tree riser sees the clock at about 160 ps and rep2's port
       flop at about 330 ps. That is 170 ps of skew and a hold miss of about 95 ps at SS on some
       600 bits.
     - high
     - One insertion target for every sink. A station's tree hangs from the tap of the partition
       that it feeds, within 20 ps of the target. Partition means agree within 15 ps, and
       partition ports take -60 ps hold budgets with hold cells at their own port flops.
     - flat timing script, clock insertion and skew script (planned)
   * - D10
     - M6 and M8 are both horizontal, and the partitions' M6 straps fall at different phases in
       rep0, the flipped rep1 and the engine, so no M8 pattern lands on VDD in all of them.
     - medium
     - Vertical M7 straps over the partitions and channels join M8 to each partition's M6.
     - IR summing script with the top's grid and IR check (planned)
   * - D11
     - With a single update port the east branch runs 372 um round the strip through the south
       channel beside the keys and the clock root, or through the engine as an undeclared
       feedthrough.
     - medium
     - ``upd_west_o`` and ``upd_east_o``, each with its own port register.
     - top global route with no signal across the strip (planned)
   * - R1
     - A master word upset in the field is copied into all four replicas by the next refresh, so
       one upset errors that bucket on every pipe.
     - medium
     - Every master read is parity checked, and a bad word is never broadcast. It is recorded in
       MASTER_ERR and counted, and the CPU rewrites the key.
     - test=parity, once a master word can be corrupted (see R7)
   * - R2
     - The top port delays named no clock reference. The insertion delay is most of a period, so
       a chip that times keys from the clock port can be off by up to 595 ps.
     - medium
     - The I/O clock is ``clk`` with a latency equal to the mean insertion delay at the top's port
       registers, stated at SS and FF. It is in the constraints and in doc/interface.rst.
     - flat timing script against the I/O clock (planned)
   * - R3
     - After a ring reset alone, the response of a command that the core had already taken
       crosses to the new ring half and answers the next request with old data and a good FCS.
     - high
     - A response of a command in progress at the ring reset is discarded, and the core takes no
       new command until that one has finished.
     - test=reset_ring (planned)
   * - R4
     - Limits of 3% at each level let a cell see 3% + 3% = 6% end to end.
     - high
     - The sign-off configurations tighten ``ir_drop_pct`` to 2.0 at the top and 1.0 in the
       partitions, and the project's script sums the two levels' drops per rail.
     - IR summing script (planned)
   * - R5
     - The node address is ``{0x28, half}``, so the eight slices of a half share one address. On
       a ring through several slices of a half, the first one takes every command, and the others
       cannot be reached.
     - high
     - Open. A static slice-number strap of three bits in the address field would separate the
       16 slices, at the cost of changing the address's fixed part.
     - test=ring, once decided
   * - R6
     - Refresh runs only in slots that nothing else uses. During a flush (up to 4,096 slot
       periods with learns) or a burst of learning, no refresh is sent, so a replica upset can
       stay far longer than 72 us.
     - low
     - Open. Either the bound is stated in refresh records, or every other slot is kept for
       refresh while a command stream lasts, which bounds the repair at 144 us.
     - test=parity on an idle engine
   * - R7
     - ERR_INJ can corrupt only a replica's write, and the testbench cannot reach inside the
       design, so no run can make a master word bad and R1's fix cannot be exercised.
     - medium
     - Open. An ERR_INJ bit that applies the injection to the master write as well.
     - test=parity, once decided
