First synthesis of fdb_replica and fdb_central
=============================================

Both partitions were synthesized by the ORFS flow in flow/ (``make -C flow replica-floorplan``,
``central-floorplan``) from the RTL as committed in 0eff53b, at the slow corner (WC libraries), with
the yosys-slang front end, an empty adder map, ``-noabc`` and ``ASAP7_USE_VT = LVT RVT SLVT``.
``DFFHQx4`` is barred on make's command line, so every register maps to a DFFHQN cell and has an
SDFH twin for the scan swap at the floorplan.

===================== ============= ============= ===============
Figure                fdb_replica   fdb_central   Plan
===================== ============= ============= ===============
Cells, macros incl.   13,065        28,117        21,000 / 23,000
Flops                 3,876         4,432
ICG cells             32            0
Standard-cell area    2,279 um2     3,596 um2
Macro area            7,224 um2     7,224 um2
SLVT share            13.1%         10.9%         at most 28%
===================== ============= ============= ===============

The RTL changed while these runs went on, and the second synthesis of each (same settings) gave
13,090 cells in fdb_replica (13.4% SLVT) and 28,325 in fdb_central (12.1% SLVT). These are the
netlists that were placed.

The replica is about 40% smaller than planned, so at 52% utilization its core comes out at
148.7 x 128.5 um instead of 170 x 128 um. The height stays at three stacked SRAMs, and the logic
band between the inner SRAM columns is 70 um wide instead of 85. The central engine is larger than
planned in cells but not in area, and its core of 81.1 x 268.0 um matches the planned strip.

Scan adds about 0.07 um2 for each flop (DFFHQNx1 0.29 um2, SDFHx1 0.36 um2). The floorplan hook
swaps the flops before the outline is sized, so the 52% counts the scan flops.
