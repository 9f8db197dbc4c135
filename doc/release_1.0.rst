Tomball-FDB release 1.0
=======================

Release 1.0 is the build of commit 00a18e2: ``make signoff NUM_CORES=14`` in a clean clone
(4 h 3 min), followed by ``signoff run --release`` at each level. The run and its report lines are
in runs/release_1_0.rst. No level is signed off. Both partitions are complete and miss one output
budget each by a few picoseconds. The top's layout is routed clean and passes DRC and LVS, but a
naming fault of its flow kept seven of sign-off's checks and the project's flat timing from running
on it, so the top is released as not signed off and its timing across the hierarchy is not known
from this build.

Contents
--------

``make signoff`` (or ``make views``) writes the hand-off views into build/views/, as described in
the integration notes (Hand-off views):

.. list-table::
   :header-rows: 1

   * - Level
     - Views
   * - fdb_replica, fdb_central
     - GDS, LEF abstract, Liberty at SS, TT and FF (one session a corner), netlist, SPEF at SS, TT
       and FF, SDC by mode and corner with the resolved I/O clock latencies, budgets as SDC
   * - fdb_top
     - GDS with both partitions merged in, netlist, SPEF, SDC by mode and corner, the H-tree
       script

The view checks passed at every level in this build.

Status by level
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - What is open
   * - fdb_replica
     - OPEN, and FAIL with ``--release``
     - learn output setup -3.0 ps at SS (4 of 128 outputs)
   * - fdb_central
     - OPEN, and FAIL with ``--release``
     - update output setup -18.2 ps at SS (37 of 291 outputs)
   * - fdb_top
     - FAIL (``--release`` not run to its end)
     - gate-level simulation, equivalence, RTL, structure, crossings, power and IR could not run
       (net and instance of one name in the netlist); setup -103.2 ps at SS (register bus
       response of rep0 into the master) and -207.5 ps on scan_out (functional budget); hold
       -21.6 ps at FF (one scan link); port skew 41.8 ps against 40 ps; data slew at 76 pins;
       IR drop not reached in this build (sign-off gave 3.94% and 4.15% on the previous
       full build, a fault of its partition model)

Every other check of the partitions passes: bench, coverage, mutants, gate-level simulation,
equivalence, crossings, DRC, LVS, IR (0.996% and 0.439% against 1%), clocks and electrical. At the
top, routing, DRC, LVS, placement, grid, clock slew (46.6 ps at TT against 60) and the bench pass.
The measured figures against every target are in the README's table, each with its run.

Known faults of the design
--------------------------

Review rows R8 and R9 (doc/design_review.rst) are open: a bad master word of a free overflow entry
is never rewritten, and a WRITE_KEY or DELETE_KEY in a bucket with two bad overflow words can
leave a key found on every pipe. Both need RTL changes that this release does not hold.

Since the release commit
------------------------

main carries the flow fix that the top needs (the tree step's net names), review rows R10, R11,
R13 and R14 closed with their bench runs, and this release's records. None of them is in the
released build.
