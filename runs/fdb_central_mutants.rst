Central engine mutants
======================

Sign-off's mutant check on the central engine (``signoff run signoff/fdb_central.toml --only
design,mutants -j 4``) passed its bars at f78a75a with 27 of 30 mutants caught and 18 of 20 in
control logic, but left five survivors. The testbench has since got checks for two of them. The
other three are out of the testbench's reach, one because nothing at the top's ports changes and
two because a run would take longer than its budget.

Survivors at f78a75a::

  survivor 18 (all): rtl/central/fdb_central_engine.sv:579: bit 2 of the value after 'if (way_found || (!hop_found && |way_bad)) begin' stuck at 1 in 'OP_DELETE: begin', in the logic of u_engine.dec_kind
  survivor 21 (all): rtl/central/fdb_central_engine.sv:334: u_engine.way_word_q[373] stuck at 0 in 'way_word[60:52] == dest_q', in the logic of u_engine.way_same
  survivor 30 (all): rtl/central/fdb_central_regs.sv:163: u_regs.write inverted in 'request && write', in the logic of u_regs.counter_clear
  survivor 108 (control): rtl/central/fdb_central_regs.sv:173: bit 15 of the value after 'counters_q[i] <= {31'b0, count_pulse[i]};' stuck at 0
  survivor 109 (control): rtl/central/fdb_central_regs.sv:173: bit 14 of the value after 'counters_q[i] <= {31'b0, count_pulse[i]};' stuck at 0

New checks
----------

Mutant 21 forces destination bit 1 of way 5 to 0 in the same-destination compare. A station move
from a tag with bit 1 set to the same tag without it then looks like a learn of the same
destination, and the entry keeps its old destination. No run moved a key by that one bit. The spill
run now moves every non-static entry of its full bucket (seven ways and both hops) seventeen times,
each time by one destination bit: the half bit set by a ring write and dropped by a learn, the tag
bits cleared one by one on pipe 3 and set one by one on pipe 2, and the pipe bits in both
directions. Every move must be seen on all four pipes and counted in MODIFIES, and LEARN_SAME
stays 0. The phase takes 9,837 cycles (0.22 s) of the spill run. On the mutant it fails at the
tag step from 0x3E to 0x3C::

  BENCH FAIL [cycle 28072, spill] key 8532a3e961e26cc never showed hit static=0 dest=0x0fc

Mutant 30 makes a read clear a counter and a write leave it. Synthesis shares the mutated term with
the clear of FLUSH_RECORDS alone, so only that counter changes. The ring run cleared the engine's
counters while they were still 0, and the spill run read its counters once before writing them, so
a clearing read went unseen. The ring run now reads INSERTS, MODIFIES, DELETES and FLUSH_RECORDS
twice after its commands (1, 1, 2 and 1, since the first step of a flush sends a record even on an
empty table), then writes each and reads 0. It also reads REFRESHES twice, which must not fall, and
again after a write, which must leave only the refreshes of the few periods since (302, 305 and 3
in seed 6). The spill run reads each of its six counters again with its expected value before the
clearing write. On the mutant::

  BENCH FAIL [cycle 27517, ring] register 806c reads 00000000, expected 00000001 (mask ffffffff)

Survivors without a test
------------------------

Mutant 18 turns the kind of a promote record from 3 into 7. The kind field only leaves the engine
on its update ports, the replicas act on the write enables alone (Tomball-FDB interface, Words and
records), the engine's free lists look only for spill records, and PROMOTES counts the decision and
not the field. Nothing at the top's ports changes, so the testbench, which sees the top's ports
only, cannot catch it.

Mutants 108 and 109 hold bit 15 of LEARN_FULL and bit 14 of SPILLS at 0. A counter can only be
cleared, never preset, so a test needs 32,768 full-bucket learns or 16,384 spills. The engine takes
one operation per slot period and gives every eighth period to a refresh under load, so that is at
least 1.2 M cycles for LEARN_FULL, and about as many for SPILLS, whose 512 overflow entries must be
freed again by a promote or a hop delete after each spill. At about 40 us of simulated time a
second (25 us under the mutant netlist) that is 25 to 40 s in one run, against 40 s for a whole run,
so we leave both open.

.. list-table::
   :header-rows: 1

   * - Figure
     - f78a75a
     - e577555
   * - mutants caught (bar 26 of 30)
     - 27
     - 29
   * - control mutants caught (bar 14 of 20)
     - 18
     - 18
   * - survivors
     - 18, 21, 30, 108, 109
     - 18, 108, 109
   * - spill run, simulated time and wall time
     - 28 us, 0.76 s
     - 37 us, 0.89 s
   * - ring run
     - 35 us, 0.80 s
     - 37 us, 0.81 s
   * - mutant check
     - 329 s
     - 394 s

The mutant check ran on a machine shared with other work, so its times vary by a minute or more.

Replica and top
---------------

The same check at the other levels, on e577555, meets the bars with survivors that the testbench
cannot see at the top's ports, so no test was added there.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught
     - Control mutants caught
     - Survivors
     - Time
   * - replica (``u_rep0``)
     - 27 of 30
     - 20 of 20
     - 11, 13, 27
     - 265 s
   * - top
     - 30 of 30
     - 19 of 20
     - 93
     - 519 s

Replica mutant 11 sets key bit 11 of ``lrn_o`` while the replica is in reset. Valid is low in those
cycles and the engine, reset in the same cycles, drops every request before its own cycle 1, so the
key bits are never read. Replica mutant 13 inverts bit 2 of the sweep address. The sweep still
writes zero to all 256 words, in another order, and no key is looked up and no record written
while it runs, so the table after the sweep is the same.

Replica mutant 27 was first read as filter entry 29 coming out of a core reset live. The documents
did not say then that a core reset empties the learn filters, so the replica specification now
states it (Learning), and the reset_core run checks it (below). The mutant is in fact on line 42 of
``fdb_learn_entry.sv``, the filter clear branch, and not on line 40, the reset branch. A record
with the filter clear bit then makes entry 29 live with the key, destination and write time that it
held before. The flush run catches it from 4d32bb4 on (Filter clear in a flush, below).

Top mutant 93 loads the register bus master's address every cycle instead of only when it takes a
request. The crossing holds the address stable from the request until its acknowledge, and the bus
only reads it in the two cycles after the take, so we found no case that shows it at the ports
(the mutant was not proved equivalent).

Filter across a core reset
--------------------------

The reset_core run now has a phase on every pipe. After a core reset the pipe sends 16 or 32
requests, one key every 36 cycles so that no key waits for a credit, and the core is reset again
right behind the last one. The last 16 keys are then presented again with the same tags, 916 cycles
after their first request, and each must be learned, hit with its destination on all four pipes,
and counted in LEARN_SENT with LEARN_FILTERED and LEARN_NO_CREDIT at 0. The phase adds 40,307
cycles to the run (133,165 in all, 3.2 s).

The filter's time counter may restart with the reset, in which case an entry kept through the reset
expires when the counter comes back to its write time, which can be before the key is presented
again. The keys under test are therefore sent from cycle 425 after the release on. We checked both
versions on a copy of the RTL in which entry 29 of every replica ignores the core reset:

.. list-table::
   :header-rows: 1

   * - reset_core run
     - design
     - entry 29 kept through a core reset
     - entry 29 set live by a filter clear
   * - 79784eb, keys sent right after the sweep
     - pass
     - pass
     - not run
   * - 6fa9858, keys sent from cycle 425 after the release
     - pass
     - fail
     - pass

On the copy that keeps entry 29 through the reset::

  BENCH FAIL [cycle 100764, reset_core] key 5445e717c65c06c never showed hit static=0 dest=0x116
  BENCH FAIL [cycle 101855, reset_core] register 1018 reads 0000000f, expected 00000010 (mask ffffffff)
  BENCH FAIL [cycle 101930, reset_core] register 101c reads 00000001, expected 00000000 (mask ffffffff)

A copy of the testbench that expects the keys to stay unlearned fails on the design as well.

Sign-off's mutant check of the replica at 6fa9858 (``signoff run signoff/fdb_replica.toml --only
design,mutants -j 3``, 312 s) still gives 27 of 30 and 20 of 20, with survivors 11, 13 and 27. A
copy of the RTL in which a filter clear sets entry 29 live passes the reset_core, flush and learn
runs. Catching mutant 27 needs a key sent through entry 29 shortly before a filter clear and
presented again with the same destination before the flush walk reaches its bucket, which no run
does yet.

Filter clear in a flush
-----------------------

The flush run now sends a key through pipe 0's filter entry 29 just before the flush. The filter
fills its entries in turn from the first request after a core reset, and this is the run's first
filter clear, so the run reads LEARN_SENT of pipe 0 and first sends enough requests into the full
bucket 201 that the key under test is the thirtieth, modulo 32, since the reset (the 94th in seed
7). The key goes into bucket 200, which is also full, so the engine drops every request for it and
the key is never in the table. The requests are 36 cycles apart, so none waits for a credit. After
the FLUSH command the key is presented again with the same tag, 559 cycles after its first request
and well inside the 1,024 cycles of the entry's life. By the specification's Learn filter section
it is then a new candidate, so LEARN_SENT of pipe 0 must rise by one more, LEARN_FILTERED and
LEARN_NO_CREDIT must not move, and once the walk has passed bucket 48 the engine's LEARN_FULL must
have counted every request into the two full buckets. The phase adds 1,350 cycles to the run
(54,608 in all, 2.1 s in sign-off's bench).

We checked it on a copy of the RTL in which a filter clear sets entry 29 of every replica live, as
mutant 27 does in ``u_rep0``. The run fails there and passes on the design::

  BENCH FAIL [cycle 14486, flush] register 1018 reads 0000005e, expected 0000005f (mask ffffffff)
  BENCH FAIL [cycle 14561, flush] register 101c reads 00000001, expected 00000000 (mask ffffffff)
  BENCH FAIL [cycle 15836, flush] register 8058 reads 0000001a, expected 0000001b (mask ffffffff)

Sign-off's check of the replica (``signoff run signoff/fdb_replica.toml --only
design,bench,coverage,mutants -j 3``) at 4d32bb4 lists mutant 27 as caught by test=flush::

  27,all,caught,"test=flush,seed=7","rtl/replica/fdb_learn_entry.sv:42: bit 0 of a constant inverted in 'live <= 1'b0;', in the logic of u_filter.g_entry[29].u_entry.live"

.. list-table::
   :header-rows: 1

   * - Replica figure
     - 6fa9858
     - 4d32bb4
   * - mutants caught (bar 26 of 30)
     - 27
     - 28
   * - control mutants caught (bar 14 of 20)
     - 20
     - 20
   * - survivors
     - 11, 13, 27
     - 11, 13
   * - flush run, cycles
     - 53,258
     - 54,608
   * - mutant check (3 threads, shared machine)
     - 312 s
     - 566 s

Coverage stays at 100% of lines and branches, and the twelve runs pass at the top, replica and
central engine levels. The second flush of the run now starts later, so its printed
``refresh_repair_loaded_slots`` reads 165 slot periods instead of 150, against the bound of
22,548. Mutants 11 and 13 are still out of the testbench's reach, for the reasons given above.
