Placement of fdb_replica and fdb_central at SS
==============================================

Both partitions were taken through placement with setup repair (``make -C flow replica-place``,
``central-place``, NUM_CORES=4), the replica from the RTL of 0eff53b and the central engine from
that of 1d136d4, with the flow files as they are in the working tree (not committed).
Timing is at the slow corner with ideal clocks and placement parasitics, with scan flops, clock
gates, 24 ps setup uncertainty, 5% OCV derates on cells and nets and 10% on the SRAMs.

Derates lost between stages
---------------------------

The first placed replica showed 16.3 ps of slack, but the SDC that ORFS hands from stage to stage
is the one write_sdc wrote after synthesis, and that file had no set_timing_derate left. The
stages therefore ran without OCV. flow/common/stage_setup.tcl is now sourced in every load_design
(as LAYER_PARASITICS_FILE) and reads the mode's own SDC again. On the same resized replica the worst
slack went from 41.0 ps without the derates to 19.2 ps with them::

  with SDC derates: 1.9187873512294118e-11
  without derates: 4.0983494375979035e-11

The stock repair step after placement (3_6) also repaired hold against ideal clocks, which took
the replica's setup slack from 16.3 to 0.1 ps and still left 456 endpoints (RSZ-0066). Setup repair
now runs in the detailed placement hook, and hold waits for the clock tree.

Results
-------

The central engine was placed twice. The first run (synthesis of 28,325 cells) had the pointer
SRAM 8.36 um off the west edge. The second had the pointer flush with the edge and a later RTL
(28,234 cells), and is the current database. The replica was placed twice from the same netlist and
gave the same figures both times.

======================== ================= ================= =================
Figure                   fdb_replica       fdb_central,      fdb_central,
                                           first run         current
======================== ================= ================= =================
Worst setup slack (SS)   +15.5 ps          -32.2 ps          -2.0 ps
Setup TNS (SS)           0                 -2,496 ps         -14.8 ps
Violating endpoints      0                 274               20
Hold (FF, ideal clock)   -62.1 ps          -49.9 ps          -49.6 ps
Placed cells             14,152            28,632            28,533
Standard-cell area       2,728 um2         4,103 um2         4,074 um2
Utilization              53.0%             52.9%             52.8%
SLVT share               8.3%              8.9%              4.5%
======================== ================= ================= =================

Both partitions are within 5% of the period (-40 ps). The hold figure is the -60 ps port budget
against an ideal clock, and is for the hold repair after the tree.

The replica's worst path runs from the key register ``key_q[17]`` through the hash (five XNOR2
levels), the address select (two AO21) and four buffers across the logic band to
``u_way4.u_mem/addr_in[3]``: 710.5 ps against 726.0 ps required. The way address is the hash
output itself, so any wire added between the band and the east columns comes off this path.

Every violating path in the central engine starts at the ``rst_n`` port. The reset is used as the
synchronous reset of the registers without a register at the port, so the 400 ps left after the
input budget must reach every flop through a buffer tree. In the current run::

  rst_n (in)                      403.1
  input360/Y   BUFx12              431.4
  place6199/Y  BUFx12f             475.5
  place6198/Y  BUFx12f             531.5
  place6193/Y  BUFx3               556.7
  _34539_/Y    NAND2x1             589.9
  _34540_/Y    INVx8               615.0
  place4361/Y  BUFx24 (fanout 47)  662.1
  _48323_/Y    NAND2x1             712.3
  _48324_/Y    OA21x2              749.4  u_engine.body_q[77]/D
  required                         747.4  slack -2.0

In the first run the same kind of path, to ``u_engine.way_word_q[71]``, missed by 32.2 ps through
eleven stages. Register to register the engine has +70.8 ps, inputs other than rst_n +17.4 ps and
outputs +96.3 ps. A reset register at the port, with a small tree of reset flops below it, removes
every violation. The replica uses rst_n the same way and has +22.8 ps on that path.

Not run: clock tree, hold repair, global routing.
