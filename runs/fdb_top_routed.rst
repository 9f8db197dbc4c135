fdb_top: scan, H-tree, global routing and flat timing (first pass)
===================================================================

The top was synthesized with the scan threading of d700caf, floorplanned and placed on the routed
partitions' abstracts, given its clock tree and global routed with the flow of dc1cc31
(``make -C flow top-views``, 8 and then 10 threads). Detailed routing did not finish in this
session: after the 5th iteration 200 violations were left, at 8 to 10 minutes an iteration, so the
top has no final database, GDS or full ``signoff run`` yet. The figures below come from the global
routed database ``5_1_grt.odb`` with placement-estimated parasitics for the top's own nets and the
partitions' extracted SPEF, so they are estimates.

Scan
----

The top's 1,724 flops were swapped to SDFH before the floorplan and stitched into chain 4 (1,483
``clk`` flops) and chain 5 (241 ``ring_clk`` flops), with each synchronizer's second stage right
after its first. The four reset synchronizer flops with asynchronous resets stay off the chains.
Chains 0 to 3 run through the partitions (RTL wiring), 5,016 to 5,020 flops each. The chain record
traced from the placed top (``tests/scan_shift``) is::

  scan_chains: fdb_top chains of 5016, 5016, 5016, 5020, 1483, 241 flops, 1724 own scan flops

The shift simulation of the top needs its final netlist and was not run. Both partitions' final
netlists pass it.

Clock tree
----------

The H-tree script placed three buffers on every branch::

  H-tree: root (216.0, 6.0), west (168.9, 148.6), east (264.2, 148.6), central (168.9, 124.1)
  H-tree branch to u_rep0    317.1 um
  H-tree branch to u_rep2    316.1 um
  H-tree branch to u_central 317.1 um

The station trees hang from the nearest tap, 195, 301, 402, 421 and 166 registers on the rep0 to
central taps, with 2 to 4 delay buffers at each station root. The clock report
(``scripts/clock_report.tcl``, flat, func mode, late arrivals with the 5% derate) gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - tap arrival spread
     - 20 ps
     - 26.2 ps (rep0 and rep1 234.0, rep3 238.3, central 251.3, rep2 260.2)
     - 25.9 ps
   * - insertion delay, largest
     - 595 ps
     - 686.1 ps
     - 500.1 ps
   * - skew over 21,608 register and SRAM clock pins
     - 100 ps
     - 254.3 ps
     - 213.5 ps
   * - partitions' mean insertion, spread
     - 15 ps
     - 87.0 ps (central 462.0, rep2 548.9)
     - 53.8 ps
   * - stations against the partition that they feed
     - 20 ps
     - up to 90.4 ps (central)
     - failed
   * - ring_clk skew (243 pins)
     - none
     - 41.8 ps
     - 24.0 ps

Every clock figure misses. The causes, in order of size: the replica's tree is 48 ps longer than the
engine's after extraction, although it was padded to match the engine's placement estimate
(runs/fdb_partitions_routed.rst); the SRAM clock pins sit up to 100 ps after the registers of their
partition because they hang on far leaves; the rep2 tap is 26 ps late, since its tap buffer drives
the station root with 402 registers behind it from 39 um east of the pin; and the station roots
were padded against the partitions' estimated mean, and one buffer step overshoots by up to 20 ps.

The H-tree's branch nets were named like their buffers (``htree_west``), which the SPEF reader
takes for instance pins (Warning 1652), so the first flat run left them without parasitics. The
script now names them ``clk_htree_*``, and the flat runs here renamed them in a copy.

Global routing
--------------

The first global route kept looping in overflow recovery (GRT-0101) on nets that cross between the
west and east channels. 324 top nets have pins on both sides of the central strip, and 317 of them
have every pin between the north and south channels, so each must go round the strip; nothing can
cross it, since the engine blocks M1 to M6 and M7 runs north-south::

  violation type: Horizontal congestion
    srcs: net:net695
    comment: capacity:0 usage:1 overflow:1
    bbox = (184.1100, 113.4300) - (184.6800, 114.0000) on Layer -

With the platform's 25% resource reduction it ended with one such net left. With 10%
(``flow/fdb_top/global_route.tcl``) the route was clean, 12.4% usage and no overflow. The reroute
after repair then stopped on one pipe 2 key station net (GRT-0232), so the top now skips the repair
at global route (``SKIP_INCREMENTAL_REPAIR``) and keeps the repair after the clock tree.

Flat timing
-----------

``scripts/flat_timing.tcl`` (both levels, partition SPEF with ``-path``, one corner and mode a
session):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
   * - func, SS
     - -488.2 ps, 133 endpoints
     - +22.4 ps
   * - func, FF
     - -28.1 ps, 3 endpoints
     - +5.1 ps
   * - shift, SS
     - +368.3 ps
     - +16.1 ps
   * - shift, FF
     - +565.0 ps
     - +5.1 ps

Hold is met flat in every session, so the partitions' input-port hold misses (about -15 ps each
alone) are covered by the real arrival of their neighbours. Of the 20 worst setup paths at SS, 11
end on a scan flop's SI pin, on the chain links that pass between partitions: case analysis on
``scan_en`` does not remove them. The rest are functional crossings, and most follow from the
insertion mismatch: 47 learn-link endpoints from rep0 into the engine miss by up to 75.3 ps, with
the engine clocked 43 ps before the replicas. Paths from the top into rep0 and rep2 (ports and
stations) miss by up to 256 ps, and the four misses from rep1 into rep2 are chain links.

Other figures
-------------

Early sign-off on ``5_1_grt.odb``: lock, placement, constrained, exceptions and sdc pass
(SIGNOFF PARTIAL). Hold buffers are 7.09% of the top's standard-cell area and SLVT 9.78% of its
7,621 cells (``scripts/check_targets.tcl``). The end-to-end IR drop could not be summed without
the top's sign-off run.

Next
----

Finish the top's detailed route and its sign-off run. Match the partitions' extracted insertion
and give the SRAM clock pins leaves of their own before the next top run, then rebalance the taps
with the measured figures.
