eco/example_hold: hold delay cell at the replica's slot register
=================================================================

A first trial of the ECO convention (eco/README.rst) on the replica that ``make signoff`` built at
bcf1c36. That run's sign-off misses input-port hold at FF on 56 endpoints, the worst being the
``slot`` register's D pin from ``upd_i[129]`` at -17.7 ps, whose setup slack at SS is +110.4 ps.
The ECO puts one HB3xp67_ASAP7_75t_R between the register's D pin and its driver. Nothing outside
``build/eco/example_hold`` was written, and the frozen database was only read.

Run
---

``make eco ECO=example_hold NUM_CORES=3 FROZEN_BUILD=...`` with FROZEN_BUILD at the build folder of
that ``make signoff`` (the steps ran one at a time with ``make -f eco/Makefile``). The script's
lines::

  eco: before, slot$_SDFF_PN0_/D hold -22.0 ps (fast), setup 115.0 ps (slow)
  eco: HB3xp67_ASAP7_75t_R eco_hold_slot8285 placed at (50.166, 9.99) um
  eco: nets to route again: _04437_ eco_hold_slot_d8280

The script's own figures come from one session with both corners loaded, which reads hold 4.3 ps
worse than sign-off's one-corner sessions, so only sign-off's are used below. The final netlist
differs from the frozen one by the new cell, its output net and the register's D connection.

Detailed routing took 1 h 41 min on three threads, which is most of the ECO's 1 h 53 min. The
router swept the whole block in its first three passes although two nets had changed:

==================== ============ ==========
Pass                 Time (min)   Violations
==================== ============ ==========
pin access           7.5
0                    35.3         228
1                    32.3         227
2                    16.1         227
3                    16.6         1
4                    0.9          0
==================== ============ ==========

A first try with the fill left in, apart from 410 fill cells within 5 um of the register, gave the
same 228 violations after pass 0 at about the same speed and was stopped. The script now removes
all fill before the edit and places it again after routing, as the flow does. The router's report
is written only at its end, so which rules the 228 violations broke is not known.

Sign-off
--------

``signoff run eco/example_hold/signoff.toml -j 3 --out build/eco/example_hold/signoff`` (an empty
folder)::

  SIGNOFF FAIL eco_example_hold (not signed off): 27 passed; failed: slack, record; not applicable:
  lock, antenna, rebuilt, levels, faults

The lines for the frozen check, the goals and the two failing checks::

  PASS  frozen       7 of 7 items passed, 108 s
  FAIL  slack        33 of 36 items passed, 483 s
        fail setup/func/SS: -0.003001 ns (at least 0), upd_i[20] to entry_word[20]$_DFF_P_/D; 1 of 8544 endpoints miss, by 0.003001 ns in all
        fail hold/func/FF: -0.016472 ns (at least 0), key_i[51] to key_q[51]$_DFF_P_/D; 58 of 8544 endpoints miss, by 0.3955 ns in all
        fail hold/shift/FF: -0.016472 ns (at least 0), key_i[51] to key_q[51]$_DFF_P_/D; 58 of 8576 endpoints miss, by 0.3955 ns in all
  PASS  goals        6 of 6 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for eco_example_hold: run once with --record, and commit it

The frozen check found no change in ports, logic, clock tree, placement, pins, pin order or outline,
with the figures cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted
155. Bench, gate-level simulation, equivalence, rtl, crossings, coverage, mutants, routing, DRC, LVS,
IR and the other timing checks pass as in the frozen run.

The slot register's hold and setup, and the worst figures, against the frozen run:

==================================== ==================== ==================
Figure (sign-off)                    Frozen (bcf1c36)     ECO
==================================== ==================== ==================
hold, ``slot`` D, func FF            -17.7 ps             +8.7 ps
setup, ``slot`` D, func SS           +110.4 ps            +31.5 ps
worst hold, func and shift FF        -17.7 ps (slot)      -16.5 ps (key_q[51])
endpoints missing hold at FF         56                   58
worst setup, func SS                 -3.1 ps              -3.0 ps
==================================== ==================== ==================

The ECO fixes the slot register, but three input-port endpoints that had met hold by 0.05 to
0.18 ps now miss by 0.06 to 0.18 ps (``entry_word[17]`` and ``entry_word[49]`` from ``upd_i``,
``upd_q[113]``), and ``key_q[51]`` went from -16.2 to -16.5 ps. These input-port hold slacks moved
by about 0.2 ps. The router rewired 155 nets for two changed ones, so we take this as a small shift
in the wiring of the clock tree or the ports rather than an effect of the new cell, but it has not
been traced. The hold goal (-16.5 ps at worst) is met by 0.03 ps only.

The verdict is FAIL and not OPEN for two reasons. signoff/pending has no rows under
``eco_example_hold``, although the misses are those of the replica's own rows (input-port hold and
the one setup endpoint, now with 58 hold endpoints in place of 56). And the record check needs a row
for the new name in runs/signoff.csv, which only a run with ``--record`` writes.

Not checked
-----------

- The top was not rebuilt or timed with the changed replica, and flat timing was not run.
- The patch step was tried with a testbench patch (one more ``$display`` of a FIGURE) in a scratch
  ECO, not committed: make applied it to the copy, and the same patch against a changed line
  stopped make at ``patch``. No patched bench ran in sign-off.
- The ``lock`` check was not applicable here, so whether the lock accepts a configuration named
  ``eco_example_hold`` is open.
- scripts/signoff.sh does not run the ECO.
