Central engine RTL batch after freeze
=====================================

Three changes to the central engine's behaviour and its documents, made after the RTL freeze. Two
touch the RTL (``rtl/central/fdb_central_engine.sv``, ``rtl/central/fdb_central_regs.sv``), and
the third only states what the RTL already does. The reference model follows the first and the
third.

Refresh share (review row R6)
-----------------------------

Cause. Review row R6: refresh took only the slots that nothing else used, so during a flush with
learns on every pipe, or under heavy learning, every slot carried another record and a replica
upset could stay unrepaired without limit.

Change. The engine counts the records of other kinds since the last refresh record (three bits,
``refresh_gap_q``). After seven in a row the next period is a refresh, selected ahead of ring
commands, flush steps and learns. During a walk such a refresh gives the next turn to the learns,
as a flush step does, so it takes the walk's turn and the learns keep every other period. Refresh
records are then at most eight slot periods apart under every load, and the repair bound is
2,816 x 8 = 22,528 slot periods (576.7 us), counted from the slot of the record that wrote the bad
word to the slot of the refresh that rewrites it. The derivation, the reasons for one period in
eight and the way the testbench measures the bound are in the specification's Refresh section,
and R6 is closed with that bound.

The first try gave the refresh one period in four. It failed two runs, because the learns then get
three periods in four and the queues no longer take up a burst at the full rate::

  fail run/test=workload,seed=1: BENCH FAIL [cycle 11161, workload] register 2020 reads 00000001, expected 00000000
  fail run/test=learn,seed=2,half=1: BENCH FAIL [cycle 10361, learn] queued learns: expected 16 taken, 16 inserts,
       2 same and none in flight, after: 16 queued learns: 15 taken, ...

The workload run offers one request per period over the four links (16 per link) and lost one
candidate for lack of credit on three pipes (LEARN_NO_CREDIT at 0x2020, 0x3020, 0x4020). The learn
run's 16 queued requests and two ring writes need 23 periods with one refresh in four, and the run
counts after 20. One in eight passes both. The reference model's self-test now holds the choice
(``SlotPlan``, test_slot_plan and test_learn_bursts): at most eight periods between refresh records
under random loads, seven learns in eight outside a walk and every other one during it, no
candidate lost in a full-rate burst of 32 requests per link, and losses with one in four. Both
tests were seen to fail with one refresh in four.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - refresh spacing under load
     - unbounded
     - at most 8 slot periods
   * - repair bound, idle engine
     - 2,816 periods (72.1 us)
     - 2,816 periods (72.1 us)
   * - repair bound, any load
     - none
     - 22,528 periods (576.7 us)
   * - learns outside a walk
     - every period
     - 7 periods in 8
   * - learns during a walk
     - every other period
     - every other period
   * - flush with learns, at most
     - 4,096 periods (104.9 us)
     - 5,462 periods (139.8 us)
   * - test=parity repair figure
     - 2,818 slot periods
     - 2,818 slot periods

The idle engine sends only refresh records, so the parity run and its accepted window of 2,815 to
2,824 slot periods are unchanged, and the testbench is not touched. The run for a flush with learns
and an injected upset is not written yet, so the bound itself is unmeasured in RTL.

Counter events against clearing writes
--------------------------------------

Cause. The interface left open whether an event in the cycle of a counter's clearing write is kept.
The replicas keep it (``fdb_event_counter``) and the ring node does too (FCS_ERRORS and BUSY_DROPS
load the event as the new value, and RESET_ERRORS cannot count in the cycle of a local write, since
the node is then serving that write). The engine's twelve counters dropped it.

Change. An engine counter cleared in a cycle with its event now loads 1. The rule is stated once
in doc/interface.rst (Register bus) for every counter of the block. No testbench run covers it. A
scratch simulation of ``fdb_central_regs`` alone (not committed) pulsed each counter's event in the
cycle of its clearing write: the old RTL read 0 for all twelve counters, the new one reads 1.

Hop entries
-----------

Cause. The interface left open which of two bad hop entries WRITE_KEY and DELETE_KEY rewrite.

The RTL takes hop 0 first (``bad_hop`` is hop 0 when its entry is bad), after the lowest bad way. A
command therefore rewrites one bad word, and a bucket with two bad hop entries needs two commands.
That order is the one used everywhere else (MASTER_ERR, spill, promote), and no other order is
safer. The engine cannot tell which key a bad master word held, so with two bad words in a bucket a
WRITE_KEY can put a key into the wrong one while the replicas keep their good copy in the other.
Lookups of that key then see two hits and are answered with the error bit, never with a wrong
destination. Writing the key to a free place instead would give the same two hits. The RTL is
therefore left as it is, and doc/interface.rst states the order, its consequence and the double-hit
case. The reference model already took hop 0 first, and test_two_bad_hops now pins it.

What was run
------------

::

  timeout 5m python3 model/test_model.py
  signoff run signoff/fdb_central.toml --only design,bench,coverage -j 4 --out .../so_central
  signoff run signoff/fdb_top.toml --only design,bench -j 4 --out .../so_top
  signoff run signoff/fdb_central.toml --only design,mutants -j 4 --out .../so_central_mutants

The model's self-test passes (15 passed, 0 failed). Both sign-off runs fail in the bench, on the
same two runs at both levels, and every other run passes::

  FAIL  bench   13 of 15 items passed (fdb_central), 14 of 16 (fdb_top)
        fail run/test=reset_ring,seed=11: BENCH FAIL [cycle 1964, reset_ring] ring_o not idle during ring reset
        fail run/test=reset_both,seed=12: BENCH FAIL [cycle 22133, reset_both] ring_o not idle during ring reset
  ERROR coverage  error run: run test=reset_ring,seed=11 of fdb_tb does not pass
  figures: bench_lookup_rate_mlps=1210.9 bench_latency_cycles=9 bench_parity_repair_slots=2818

Diagnosis. Both runs assert ``ring_rst_n`` in the same time step as a rising edge of ``ring_clk``
(1,568.870 ns and 17,703.870 ns, found with a copy of the testbench that prints the reset's fall,
not committed), because the run calls ``ring_cycles()`` and then pulses the reset with no delay.
The ring node's ``out_valid_q`` takes the incoming frame at that edge, since its synchronous reset
only reaches it after the edge, so ``ring_o`` is valid for the one cycle that begins there. The
testbench samples ``ring_rst_n`` at the same edge (``ring_rst_at_posedge``) and, in the order in
which the simulator runs the two processes, already sees it low, so it expects an idle frame one
cycle early. Whether a frame is passing at that edge depends on the ring noise, and the engine's
new timing under learning shifts the random stream. Before this batch the same edges carried no
frame and the runs passed (15 of 15 at the central level, coverage 97.0% of lines and 97.2% of
branches). The ring node and the testbench are outside this batch. The race needs a testbench fix
(drive the reset off the clock edge, or expect idle from the second edge), so the two runs stay as
listed misses, and the coverage figure cannot be taken until they pass.

The mutant run stops for the same reason before any mutant is tried, so no mutant count was
taken for this batch::

  ERROR mutants  0 of 1 items passed, 61 s
        error run: with no mutant on, run test=reset_ring,seed=11 of fdb_tb does not pass on the RTL as Yosys reads it

Unchecked: coverage and mutants of this RTL (both wait for the two runs), the refresh bound under
load in RTL, and a counter event in the cycle of its clearing write in the testbench.

Update port registers for each edge
-----------------------------------

Cause. The engine drives the update bus from two port registers per bit, ``upd_west_o`` for rep0
and rep1 and ``upd_east_o`` for rep2 and rep3, on opposite edges. Both take the same ``update``
word, so synthesis merged each pair into one flop. The port register script could then put that
flop beside one of its two pins only, and the other pin was served across the engine: the engine's
global-routed database of the per-link budget work read -3.5 ps on ``upd_west_o[79]`` from
``upd_east_o[79]$_SDFF_PN0_`` (runs/fdb_partitions_budgets.rst).

Change. The two register sets are written as two processes, each marked ``(* keep *)``, as the
top's reset registers already are. Nothing else changes, and the reference model and documents are
unaffected. A generic synthesis of the engine (``synth -flatten -noabc``) now keeps 124 flops for
each edge (``upd_west_o[5]$_DFF_P_`` and ``upd_east_o[5]$_DFF_P_`` are separate cells). Bits 114
to 119 are constant zero on both edges and have no flop. The
engine's slack at its update ports is judged in the next full sign-off run.
