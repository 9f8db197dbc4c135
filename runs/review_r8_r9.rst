Engine fixes for review rows R8 and R9
======================================

Two changes to the central engine after the RTL freeze, both from the design review. R8 adds a
write to the refresh, and R9 adds one status bit and brings the interface's command outcomes in
line with the engine. The RTL change is in ``rtl/central`` (commit aab1b3e, with the free map's
read port moved to the refresh address in a later commit), the reference model follows it
(0a72ca8), and the interface and specification were rewritten for both (7a5fc7d).

Free overflow entries with bad parity (R8)
------------------------------------------

Cause. A refresh leaves every bad word unwritten, so that an upset in the master never reaches the
replicas, and relies on WRITE_KEY or DELETE_KEY of the bucket to rewrite it. A free overflow entry
is named by no hop, so no command ever reads it. Once its master word went bad (an upset, or
ERR_INJ with bits 2 and 3 on the refresh of a free entry), every pass counted it again in
MASTER_PARITY and nothing could repair it short of a spill into that index or a core reset.

Change. The free map of each bank gets a read port at the refresh address (``refresh_addr_q``),
and the engine registers the bit for the refreshed bank in the hop flag cycle (``step_free_q``).
The first version read the map at the engine's overflow read address, which also drives the bank
SRAMs' address pins. That cost 646 cells and loaded those nets, so the port now takes the refresh
address register, which equals the overflow read address during a refresh. When the
refresh step of an overflow entry reads a bad word and that bit is set, the record carries the
overflow write enable with an entry word of zero, so the master and every replica write zero, which
is what a free entry holds. The record has no clear bit and is not a spill, so the free map and
OVF0_FREE and OVF1_FREE stay as they are. MASTER_PARITY counts the bad read once, and the next pass
reads a good word. For an entry in use the record is bit for bit as before, with the write enable at
0 and the bad word's bits 62:0 in the entry field.

WRITE_KEY and DELETE_KEY outcomes (R9)
--------------------------------------

Cause. The engine's outcomes, the specification's command table and the interface's table
disagreed. The interface answered a DELETE_KEY of a key absent from the table with the error bit,
while the engine answers without it when the command clears a bad word instead. It gave the error
bit of WRITE_KEY only for a full bucket, while the engine also gives it for a bad pointer word with
eight full ways, after it has rewritten the pointer. In no case was the CPU told that its command
had gone to a bad word, so with two bad hop entries a DELETE_KEY of B cleared the entry of another
key A and left B on every pipe, and two WRITE_KEY of B put a second copy of B into hop 0.

Change. The engine keeps one flop (``rewrote_q``) that is set when a WRITE_KEY or DELETE_KEY takes
one of the cases that rewrite a bad word (a way, a hop entry or the pointer word), and cleared when
the next command is taken or a FLUSH is written. STATUS bit 3 shows it while no command is busy,
so it reads 1 after the response and 0 from the next CMD write of codes 1 to 5 on. The decisions
themselves are unchanged. doc/interface.rst now has the only table of WRITE_KEY and DELETE_KEY
outcomes, read from ``fdb_central_engine.sv``: for each case what is written, which hop and entry
are freed, the error bit and bit 3. A worked example and the recovery procedure follow it. When bit
3 is set after a command, the CPU sends DELETE_KEY of a key absent from the bucket until the bit
stays clear, and then repeats its own command. The specification's command table cites the
interface's table for both commands.

.. list-table::
   :header-rows: 1

   * - Case, bucket 17 with A behind hop 0 and B behind hop 1, both overflow words bad
     - Before
     - After
   * - DELETE_KEY of B
     - hop 0 (A) cleared, no error bit, nothing tells the CPU
     - the same record and response, STATUS bit 3 set
   * - DELETE_KEY of an absent key, twice
     - not in the interface's procedure
     - hop 1 (B) cleared with bit 3 set, then the error bit with bit 3 clear
   * - DELETE_KEY of B again
     - B still found on every pipe
     - error bit, B absent, OVF0_FREE and OVF1_FREE 256

Runs
----

The central engine's bench, then the top's, at 355992c, both passing::

  signoff run signoff/fdb_central.toml --only design,bench -j 2 --out <empty folder>
  PASS  design       14 of 14 items passed, 30 s
  PASS  bench        15 of 15 items passed, 188 s
  figures: bench_lookup_rate_mlps=1210.9 bench_latency_cycles=9 bench_latency_spread_cycles=0 bench_cycles=12608
           bench_command_answer_cycles=105 bench_refresh_repair_loaded_slots=165 bench_parity_repair_slots=2818

  signoff run signoff/fdb_top.toml --only design,bench -j 2 --out <empty folder>
  PASS  design       14 of 14 items passed, 9 s
  PASS  bench        16 of 16 items passed, 161 s
  figures: bench_lookup_rate_mlps=1210.9 bench_latency_cycles=9 bench_latency_spread_cycles=0 bench_cycles=12608
           bench_command_answer_cycles=105 bench_refresh_repair_loaded_slots=165 bench_parity_repair_slots=2818

Every run of both levels goes through the engine, so they show that the change broke nothing that
they check. No run reads STATUS bit 3 yet. The four-state check of the
top after reset (``make -C tests/x_check``, Icarus) passes with ``X_CHECK PASS after 800 cycles``.

The model's self-test (``python3 model/test_model.py``) passes 18 tests. The two new ones, the
refresh of bad free entries in both banks next to a bad entry in use, and the procedure on a bucket
with two bad hop entries, fail on the model before the change. ``python3 model/gen_cases.py``
writes the same test vectors as before.

Before the bench had its phases, the behaviour was checked once by a directed simulation of ``fdb_central`` alone (Verilator, register
bus driven directly, not kept in the repository). It runs the example above for DELETE_KEY and for
WRITE_KEY, a FLUSH after a rewrite, and the R8 case of an injection into bank 0 index 0 of an
empty table. On the new RTL every check holds. On the RTL before the change it shows 7 misses: bit
3 never set (6) and MASTER_PARITY at 2 instead of 1 after the second pass, with one refresh write of
bank 0 index 0 in three passes instead of three. The run also showed that the two master words of
the example cannot both be made bad by injecting on the two spills, as the review row's test
proposed, because the second WRITE_KEY
then rewrites hop 0's bad entry instead of spilling. It injects on the spill of B and then on a
modify of A.

Synthesis of ``fdb_central`` alone with the flow (``make -C flow central-synth NUM_CORES=2``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (2856e84)
     - After
   * - cells
     - 27,885
     - 28,452
   * - flip-flops
     - 4,563
     - 4,565
   * - standard-cell area, macros left out
     - 3,621.4 um2
     - 3,693.3 um2

The two 256-to-1 read muxes of the free maps are most of the 567 cells (2.0% of the cells and of
their area). OpenSTA on the two synthesized netlists (SS libraries, the flow's SDC, ideal clocks, no
wires) gives these register-to-register figures:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack before
     - Slack after
   * - worst register or macro pin
     - 153.1 ps
     - 139.0 ps
   * - ``rec_ovf_we_q``
     - 355.1 ps
     - 354.6 ps
   * - ``step_free_q``
     -
     - 312.7 ps

The worst path has the same form in both, from the slot phase through the mux of the ways' and
pointer's address to nine macro pins, and the change does not touch it. Its last gate is an x1 cell
that drives the nine pins unbuffered (313 ps on bit 0 before, 323 ps on bit 3 after, as ABC mapped
the mux a little differently). Placement repair buffers that net. The new read muxes start at the
refresh address register and end at ``step_free_q``, off the decision path and off every SRAM
address. The early sign-off of the netlist (``signoff run signoff/fdb_central.toml -j 2 --early``
on ``1_2_yosys.v``, as ``make -C flow ci-early-central`` runs it) passes its sdc, constrained and
exceptions checks with 11,242 timed endpoints.

Coverage and mutants of the engine at c0a9a63 meet their bars::

  signoff run signoff/fdb_central.toml --only design,coverage,mutants -j 2 --out <empty folder>
  PASS  coverage     3 of 3 items passed, 309 s
  PASS  mutants      2 of 2 items passed, 872 s
  all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
  control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
  figures: lines_percent=96.85 branches_percent=97.80

The survivors are of the kinds already known (runs/fdb_central_mutants.rst). Mutant 17 sets bit 2 of
the kind of a DELETE_KEY record, which only the kind field shows, and 108 and 109 hold high bits of
two counters at 0. The uncovered lines are the four bad pointer branches, which no run can reach
because ERR_INJ corrupts only entry words, and the branch for a refresh without a record, which
cannot happen since every refresh sends one. The zero write of R8 is an expression inside a covered branch, so line coverage does not
show whether a run takes it.

Bench phases
------------

``test=parity`` now begins with three phases on the idle engine (tb/fdb_tb.sv, a0ce60e to 4703c0e).
The R8 phase times ERR_INJ 0xC onto the refresh of free bank 0 index 8 and requires MASTER_PARITY
1 (after a clear), MASTER_ERR 0x80000808 and OVF0_FREE unchanged after that pass, and MASTER_PARITY,
MASTER_ERR and OVF0_FREE unchanged after the next. The R9 phases fill bucket 17's eight ways, spill
A to bank 0 index 5 and B to bank 1 index 2 (five filler buckets take the lower entries first, so
that an entry given back at the wrong index is caught), and make both master words bad by ERR_INJ
bit 3 on the spill of B and on a modify of A. The first sends DELETE_KEY of B, the second, from the
same start, WRITE_KEY of B. Each response is checked against the interface's table, STATUS bit 3
must be set, and lookups of A and B on all four pipes are checked before and after the procedure,
which must leave B absent (or found exactly once), MASTER_ERR as expected and both free counts at
256. The existing phases that rewrite a bad way or hop entry now also require bit 3. The parity run
grows from about 115,700 to 190,340 cycles.

On the engine before the change the phases fail, the first at "engine STATUS 00000001 after a
DELETE_KEY that rewrote a bad word, bit 3 must be set", and a build with the R9 phases left out
fails R8 at "second pass over bank 0 index 8 found it bad again (MASTER_PARITY 31 to 32)". On the
merge of both (26bc33a)::

  signoff run signoff/fdb_central.toml --only design,bench -j 2 --out <empty folder>
  PASS  design       14 of 14 items passed, 9 s
  PASS  bench        15 of 15 items passed, 169 s
  figures: bench_lookup_rate_mlps=1210.9 bench_latency_cycles=9 bench_latency_spread_cycles=0 bench_cycles=12608
           bench_command_answer_cycles=105 bench_refresh_repair_loaded_slots=165 bench_parity_repair_slots=2819

The top's bench passed 16 of 16 on a merge of the same two branch heads. Not tested: clearing of bit 3 by READ_POS,
FIND_KEY or FLUSH, an invalid command code leaving it, the zero word that reaches the replicas (they
already hold zero there), and the bad-pointer rows, which ERR_INJ cannot reach. Coverage, mutants
and gate-level simulation were not rerun with the longer parity run.

Not run: the flow past synthesis and sign-off of the layout, so the engine's routed slack of
+4.9 ps at SS is not confirmed with the new logic.

Open
----

The overflow entries named by a bad pointer word stay allocated after the pointer is rewritten, as
before, and no command or refresh gives them back until a core reset. A bad word in such an entry is
counted in every pass, like the free entries of R8 were.
