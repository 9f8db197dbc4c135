make signoff at 2856e84
=======================

``make signoff NUM_CORES=14`` ran in a clean clone of 3355bdf with an empty build folder. The clone
was brought to 2856e84 before the top's build began, and to 623e744 before the partitions' sign-off
runs; 2856e84 changes only the top's flow and 623e744 only signoff/pending, so the partitions were
built from the same inputs either way. Against a644a68 the build changes these inputs:

- each partition runs the timing ECO stage on its routed database before fill (f5192c2,
  flow/common/timing_eco.tcl);
- the top's route ECO stops when a round leaves the same markers (0d6ab17);
- the top keeps its wires 0.2 um off every partition edge on M2 to M4 (2856e84,
  flow/fdb_top/partition_keepout.tcl).

The engine's RTL changes for review rows R8 and R9 (runs/review_r8_r9.rst) came after this build
and are not in it.

Partitions
----------

Both partitions built side by side on seven threads each and both detailed routes ended with no
marker. The layouts are those of a644a68 but for the ECO stage. At the engine the stage swapped one
register, the port register of upd_west_o[30], to SLVT::

  timing_eco: upd_west_o[30]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, +18.1 ps at upd_west_o[30]
  timing_eco: before: worst setup -1.0 ps, worst hold 5.0 ps, 1 endpoints under 0.0 ps
  timing_eco: after: worst setup 4.9 ps, worst hold 5.0 ps, 0 endpoints under 0.0 ps, 1 cells swapped

At the replica it found nothing under 0 and swapped nothing. A reading of both routed layouts in
OpenSTA, one corner a session with the flow's own SDC, found no setup or hold endpoint under 0 at
SS and FF in func (and at SS and FF in shift for the engine), so the engine's pending row was taken
out before the sign-off runs began. Both levels are signed off::

  SIGNOFF PASS fdb_replica: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fdb_central: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

======================== ===================== =====================
Figure (sign-off)        fdb_replica           fdb_central
======================== ===================== =====================
setup, func SS           +4.7 ps               +4.9 ps
hold, func FF            +8.0 ps               +5.0 ps
cell area                3,192.3 um2           4,423.2 um2
placed cells             18,438                31,322
IR drop (1%)             0.968%                0.464%
clock slew at TT         31.3 ps               33.7 ps
port skew at SS          37.5 ps               21.8 ps
clock latency at SS      217.8 ps              238.5 ps
power                    81.8 mW               84.6 mW
coverage, lines/branches 100%, 100%            97.1%, 97.7%
mutants, all/control     93.3%, 100%           96.7%, 90%
sign-off run time        43 min (4 threads)    52 min (4 threads)
======================== ===================== =====================

scripts/check_targets.tcl on the routed partitions::

  fdb_replica hold_buffers 9.43 % of standard-cell area, limit < 10 %, PASS (2992 cells, 305.3 of 3236.2 um2; taps counted, fill and decap excluded)
  fdb_replica slvt_cells 8.78 % of cells, limit <= 28 %, PASS (1618 of 18438; taps, fill and decap excluded)
  fdb_central hold_buffers 3.17 % of standard-cell area, limit < 10 %, PASS (1396 cells, 142.5 of 4499.0 um2; taps counted, fill and decap excluded)
  fdb_central slvt_cells 6.19 % of cells, limit <= 28 %, PASS (1939 of 31322; taps, fill and decap excluded)

Top
---

The top's build began at 12:07 and reached the detailed route at 12:31. Up to the global route it
repeats a644a68: the same station trees (every station within 14.3 ps of its target), repair after
the tree at -6.4 ps of setup and +21.2 ps of hold, and +25.1 ps and +5.1 ps after the repair on the
first global route. The only new input was a routing keep-out 0.2 um wide round every partition
on M2 to M4 (2856e84), meant to hold top wires off the partitions' obstructions, where a644a68's
last marker lay (an M4 jog 61 nm from rep2's edge, inside the 72 nm that the technology LEF's
spacing table asks next to wide metal). With the ring the final global route had no overflow
(10.79% of the resources used, M3 the fullest at 14.28%), but the detailed route converged worse:

========== ====================== ======================
iteration  a644a68, markers       2856e84, markers
========== ====================== ======================
0          6,263                  6,456
1          937                    1,132
2                                 858
3          16                     76
4                                 22
5 to 7                            21
8          2
19         1
========== ====================== ======================

The report after iteration 5 (``5_route_drc.rpt-5.rpt``) holds 21 markers::

  Metal Spacing | obstruction:  obstruction:  obstruction:  net:_0643_ | (269.6560, 142.7600) - (269.9390, 142.8000) on Layer M4
  Metal Spacing | inst:u_rep3 net:clknet_0_clk_station_8 | (269.7950, 142.2720) - (269.8560, 142.3040) on Layer M6
  Short | inst:u_central net:net325 | (257.6530, 282.4320) - (257.8520, 282.4470) on Layer M6
  Short | net:VSS net:net4541 | (273.3480, 143.6230) - (273.3660, 143.6570) on Layer M3
  Short | net:VDD net:u_update_east_b.payload_q\[97\] | (310.9320, 150.9130) - (310.9500, 150.9470) on Layer M3

One marker lies against the ring itself on M4: the router spaces a wire from the ring as from wide
metal, so the effective width of the layer's minimum that the script set on each box was not
honored. Five lie against partition edges on M5 and M6, which the ring left open because the
partitions' pins are on them, three on the clock net of station 8 at rep3's north-west corner, ten
are M3 shorts against the top grid's via stacks, most in the east middle channel beside rep2 and
rep3 (x 262 to 311 um, y 143 to 164 um), and one is an M2 short between two signals. The ring took
tracks next to the partitions away, and the wires that used them moved onto M5 and M6 at the edges
and into the via-stack columns. runs/fdb_top_2856e84_markers.png shows the top at global route with the
21 markers of that report in red, 3 um squares (flow/picture.tcl with FDB_MARKERS, flow/picture.py; the script stops on a report with no marker, as it did on an empty file):
all but two lie where the east column's middle channel meets the channel between the engine and
rep2 and rep3, beside the H-tree's east riser, the top's busiest corner. The ring is taken out
again (5dbf458). The single M4 marker of
a644a68 stays open, and a fix must work on that spot alone, not on every edge.

At 14:17, 21 markers still stood after seven iterations of about five minutes each, and the route
ECO round after the twentieth would have rerun the router over the whole top for about 50 minutes,
so the run was stopped to land. No routed top exists and the top was not judged on this build.

Release runs of the partitions
------------------------------

With both partitions signed off, ``signoff run --release`` ran at each partition level on the same
build, each in its own output folder, on seven threads each, after the run was stopped.

Both pass, with every check judged and nothing open, the run's figures within 2% of runs/signoff.csv
as make signoff recorded them::

  SIGNOFF PASS fdb_replica: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fdb_central: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The replica's run took 31 minutes and the engine's 35. The lock check is not applicable in a clone
outside the project's own folder, as in every run of this record, and no level above has been
signed off, so these are released partitions without a released top.

Not run on this build: the top's sign-off, flat timing, the clock report, check_targets at the top,
the IR scripts, scan links and the scan shift.
