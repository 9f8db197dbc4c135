make signoff at 7daeb84 (the top ran out of time before its sign-off)
======================================================================

``make signoff NUM_CORES=12`` ran in a clean clone of 230f349 with an empty build folder, started
at 02:17 on 2026-12-28. 7daeb84 (the top's placement of the register bus master and ring node, and
a 100 um bound on every wire at repair) was pulled into the clone at about 03:22, before the top's
build began (03:48); it changes only flow/fdb_top. The partitions therefore built from the same
inputs as make signoff at 7c8d45a.

The top's stage from the clock tree to the final layout (make -C flow top-final) runs under the
flow's three-hour limit (flow/Makefile, TIMEOUT), and it ran out of it at 06:58, in the timing ECO
stage (make: Error 124): the detailed route had taken 2 hours 27 minutes with its route ECO round.
The make then ran its remaining checks on no final layout and ended at 07:05 with "5 passed, 11
failed": both partitions' sign-off runs, targets_fdb_replica, targets_fdb_central and scan_links
passed; top_views, the top's sign-off run (SIGNOFF FAIL: no 6_final.odb), flat timing, the clock
report, targets_fdb_top, the IR scripts and the scan shift failed for want of the top's layout. So
this build has no sign-off reading of the top. What it does show is below: both partitions signed off again, and a reading of the
routed top before its route ECO. Every figure in the README that names no other run still comes
from runs/signoff_7c8d45a.rst, the last build that went through.

Trials that decided this build
------------------------------

Five trials of the top from placement, each on the floorplan and partition views of make signoff
at 7c8d45a (its top's 2_floorplan.odb, the partitions' SS and FF views), three threads, read with
OpenSTA on the trial's database (SS, functional mode, test pins held; placement estimate, or the
trial's own global route read back from its guides). No trial was routed in detail.

The register bus master. In make signoff at 7c8d45a the placer had put the master's registers
east of the strip, at x = 260 um, and rep1's responses took about 450 um by the south channel to
reach them (setup -32.5 ps at SS after the ECO). The same build, read by bus, at SS::

  master -> request 0       +5.7 ps      response 0 -> master    -25.4 ps
  master -> request 1       +5.8 ps      response 1 -> master    -32.5 ps
  master -> request 2     +382.4 ps      response 2 -> master   +246.5 ps
  master -> request 3     +387.1 ps      response 3 -> master   +228.2 ps
  master -> request 4     +258.2 ps      response 4 -> master   +186.0 ps

so the master was in the wrong place rather than on the wrong clock: its east paths had more than
200 ps to spare, and its west request paths missed by little less than its responses (the 84 ps of
skew on the response paths is in the request paths' favour, and they still met by only 5.7 ps).
The hub of the five buses is the south channel under the strip: each replica's stations are one
riser and half the strip's width from it, and the engine's stations are beside it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - the master's 103 registers held in the middle of the south channel under the strip
       (place_stations.tcl, rule ``centre``); repair bounds every wire at 100 um
       (flow/fdb_top/repair_design.tcl)
     - placement: -155.4 ps, 33 endpoints; the placer put the master's response multiplexer east of
       the strip, and the west responses crossed the strip twice. The ring node, left free, was
       drawn towards the master and split over both sides of the strip (four crossings on one
       ``ring_clk`` path). 922 buffers for 824 long wires.
   * - 2
     - as 1, with the master's gates (the fan-in of its registers, 396 gates) in a fence over its box
     - global placement diverged in the fence's region (GPL-0305); no placement
   * - 3
     - as 1; the master's gates moved to the nearest point of the box after global placement
       (flow/fdb_top/master_gates.tcl: 344 moved, mean 72.7 um), the ring node's registers held
       over the strip below the ring pins
     - placement: no endpoint under 0, but the crossing from ``ring_clk`` into the master, bound to
       800 ps, came to +4.4 ps (ring node registers north, master south)
   * - 4
     - as 3, with the ring node's 51 output registers into the master (address, data, request,
       write, response acknowledge) held with the master, and the master's ring reset
       synchronizer in the north-west corner beside the ring reset synchronizer
     - placement: no endpoint under 0 (worst +2.7 ps, rep0's response into the master); that
       crossing +480.9 ps. Global route: no overflow, no setup endpoint under 0 at SS; hold -128.6
       ps at SS on the scan link from the master's synchronizer to ``partition_rst_n_q[4]``: the
       synchronizer had stayed in the master's clock tree, which runs from the engine's tap in the
       south channel
   * - 5
     - as 4, the synchronizer with a clock tree of its own (clock_tree.tcl)
     - global route (guides read back, SS): no setup endpoint under 0 (worst +6.5 ps, a ``key1``
       port into pipe 1's key station); every register bus path +113.0 ps or more (rep2's
       response the least), the crossing from ``ring_clk`` +580.5 ps and the ring reset's +619.8
       ps; no slew pin over the limit; hold -13.7 ps at FF on one scan link (pipe 3's key
       crossing station's reset register into ``core_rst_n``), 12 endpoints under 0 at FF, one
       at SS; no overflow. The hook's own report after its repair on the first global route
       read -104.0 ps of hold, which this reading of the flow's final global route does not show;
       the difference was not looked into (-120.6 ps in trial 4)

7daeb84 holds trials 1 to 5. The build's routed top (below) showed what the global route had not.
While it ran, four more trials split the master between the two ends of the strip, the ring node
whole in the north again; none of them is committed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against trial 5
     - Result
   * - 6
     - the ring node whole in the north; with it the master's 53 registers that take the crossing
       from ring_clk (address, data, write, the request and response acknowledge synchronizers)
     - -85.4 ps, 52 endpoints: the crossing registers' load enable went down to the master's
       control in the south and back
   * - 7
     - only the master's response registers (33) in the south, the rest of it in the north
     - -3.6 ps, 1 endpoint (local_valid_q into done_q through the stations' valid gates in the
       south and back)
   * - 8
     - as 7, with done_q in the south
     - no endpoint under 0, but the worst clk path at 0.0 ps: the core reset's path into the
       crossing registers went down to a gate that both sides share, which the script had sent
       to the south, and back
   * - 9
     - as 8, each shared gate to the side of most of the registers that it feeds
     - no endpoint under 0 (worst +4.5 ps, local_valid_q into rsp_data_o). Global route
       overflowed (GRT-0116; 5,019 overflows, 4,886 of them on M6, with 11 tracks over at the worst
       horizontal gcell), with the ring node and most of the master in the 12 um north channel
Partitions
----------

Both partitions built side by side on six threads each; their final DEFs are byte-identical to
those of make signoff at 7c8d45a. Their sign-off runs (three threads each, beside the top's build)::

  SIGNOFF PASS fdb_replica: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record   (2,035 s)
  SIGNOFF PASS fdb_central: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record   (2,352 s)

with the figures of 7c8d45a: setup +4.7 ps (replica) and +5.2 ps (engine) at SS, hold +8.0 and
+6.6 ps, bench lookup rate 1,210.9 M/s, latency 9 cycles, spread 0.

The top's build
---------------

Placement, the tree and global routing took 17 minutes (03:48 to 04:05) and gave the database of
trial 5 below: the same repair counts, the same slack reports, 109,292 vias after global routing,
no overflow. 637 scan links within one leaf clock net took the 15 ps hold margin (561 at 7c8d45a).

The detailed route ran its 20 iterations in two hours (04:05 to 06:05; 52 minutes and ten
iterations at 7c8d45a) and left 7 markers (6,918 after the first iteration, then 1,806, 1,126,
159, 85, 48, 48, 17, 17, 14, 14, 10, 10, 4, 4, 4, 4, 8, 7), all at rep3's west edge by the pipe 2
and 3 register bus request stations, at about (270, 134 to 136) um::

  Metal Spacing            net3200 against u_rep3's edge, M4
  Metal Spacing and EOL    _0572_ against u_rep3's edge, M6
  Metal Spacing (4)        VDD against clknet_0_clk_station_5 and clknet_0_clk_station_7, M2

The route ECO stage (flow/fdb_top/route_eco_stage.tcl) began its round at 06:05, with
obstructions over the two edge markers and the four nets' wires removed; the make was stopped in
that round.

Routed top before the route ECO
-------------------------------

The stage had written the router's result (5_2_route_before_eco.odb). OpenROAD extracted it with
the platform's rules (extract_parasitics, the rules of the flow's final SPEF), and OpenSTA read the
SPEF against the partitions' views of this build, test pins held in functional mode, one corner a
session. This is before the route ECO, the timing ECO and the fillers, and it is not sign-off's
reading::

  SS func    setup -129.8 ps, 118 endpoints under 0; hold met (+12.5 ps)
  SS shift   setup and hold met (+508.3 and +12.5 ps)
  TT func    setup met (+67.2 ps; +125.1 at 7c8d45a after its ECO); hold -2.3 ps, 1 endpoint
             (ring_i[67] into the ring node)
  FF func    setup met (+154.9 ps); hold -12.4 ps worst, ring_i ports into ring node registers
             (u_ring_node.address_o[9] -10.5, address_o[15] -6.8, out_payload_q[9] -6.5 ps ...)
  FF shift   the same hold endpoints

  register bus at SS   master -> request 0 to 4:  -128.3, -129.8, -59.1, -58.5, +403.7 ps
                       response 0 to 4 -> master: -13.8, +1.7, +46.6, +128.0, +265.9 ps
                       (global route of trial 5: every one +113.0 ps or more)
  ring -> master       +508.3 ps against the 800 ps bound

  data slew            no pin over the limit at SS, TT or FF (six pins at 7c8d45a, worst 0.414 ns)
  clock slew           clkbuf_0_ring_clk/A 545 ps at SS, 508 at TT, 491 at FF;
                       clock_split_21/A 467, 427, 408 ps (limit 320)

The worst path (SS)::

  u_reg_master.bus_data_q[1]   clock 436.0 ps, at (221.7, 1.4) um, south channel under the strip
  _3958_ (INVx4), the bus bit's driver for all five request stations, at (212.7, 11.9)
  wire1247 (231.5, 12.7), then up the channel east of the strip: wire4176 (259.0, 60.2),
    wire1246 (259.0, 103.4), wire1245 (259.5, 138.2)
  back down that channel to channel_near_129 (268.3, 10.3), west along the south channel to
    channel_far_129 (172.7, 10.5), up the channel west of the strip (163.5, 80.2) and on to
  g_bus[1].u_request.payload_q[1] D at (140.7, 143.4): data 759 ps; the station's clock 366.5 ps

Each bit of the master's request is one net to all five request stations. Repair drew its buffer
tree on straight estimates from the south channel, put the trunk up the channel east of the strip
towards rep2's and rep3's stations, and fed rep0's and rep1's stations from that trunk, a net that
the channel repeaters then sent back round the strip. Global routing read these paths at +152 ps
(trial 5); the routed wires read -129.8 ps. The master in the south is therefore not the fix
either: its responses come within 14 ps, its requests miss by up to 130 ps. 332cbe5 takes the placement of 7daeb84 back
(the master and ring node are left to the placer, as at 7c8d45a) and keeps the wire bound, which
this reading shows has cleared the data slew misses.

The ring side. The ring node's output registers into the master (address_o, data_o and the rest,
51 registers) also take ring_i and are therefore ring port registers, and 7daeb84 put them in the
south with the master: their clock arrives 357 ps against a mean of 204 ps over the 197 ring port
registers (the ring ports are timed at that mean, and sign-off's port skew bar is 40 ps), which
gives the ring_i hold misses at FF, and the tree builder put the ring_clk root buffer
(clkbuf_0_ring_clk, BUFx8) at (216.9, 1.4) um, at the south edge, 296 um from its port at the
north edge, whose wire then has the 545 ps slew. At global route (trial 5) the ring_i hold read
-3.0 ps at FF on four endpoints and no pin was over the slew limit; the spread of the ring port
registers' clock was not looked at there.

The timing ECO stage then ran on the route ECO's result (9 markers left after its round of 39
minutes); its threshold-voltage swaps went to the request paths above (wire6780, wire1169 and the
rest, 14 to 25 ps each) when the three-hour limit ended the stage.

Excerpts
--------

build/signoff/summary.txt of the make (first lines of each failure left out)::

  PASS signoff_fdb_replica (2035 s)
  PASS signoff_fdb_central (2352 s)
  FAIL top_views (11644 s)            make[1]: *** [Makefile:105: top-final] Error 124
  FAIL signoff_fdb_top (285 s)        SIGNOFF FAIL fdb_top (not signed off): 5 passed; ...
                                      error run: files.odb: there is no file .../6_final.odb
  FAIL flat_timing, clock_report, targets_fdb_top, ir_top, ir_top_fails, ir_sinks,
       ir_sinks_fails, ir_sum, scan_shift (no final layout of the top)
  PASS targets_fdb_replica, targets_fdb_central, scan_links
  5 passed, 11 failed

The route ECO round (5_2_route.log)::

  route_eco: round 1, 7 markers before it
  route_eco: round 1, wires of 4 signal nets removed: VDD _0572_ clknet_0_clk_station_5 clknet_0_clk_station_7 net3200
  route_eco: 9 markers left after 2323 s

Trial 9's final global route (GRT-0116)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M5              810162         81791           10.10%             0 /  6 / 87
  M6              641292         66810           10.42%            11 /  0 / 4886
  M7              577522          5225            0.90%             0 /  2 / 34
  Total          4980195        592002           11.89%            13 /  8 / 5019

Pictures
--------

The placed top is runs/fdb_top_place_7daeb84.png (make -C flow's picture scripts, flow/picture.tcl
and flow/picture.py, on this build's 3_place.odb): the stations in orange, the master's registers
under the strip at the south edge, the ring node's over it at the north edge. The top has no routed
picture from this build: it wrote no final GDS, and a GDS merged by hand from the routed DEF before
the route ECO came out with the partitions misplaced in the picture, so it was not kept. The
partitions' layouts are those of runs/fdb_replica_routed_7c8d45a.png and
runs/fdb_central_routed_7c8d45a.png (identical DEFs).

What this build leaves open
---------------------------

- No sign-off reading of the top, no flat timing, clock report, targets, IR sum or scan shift:
  the top's build ran out of the flow's three-hour limit in its timing ECO stage. signoff/pending
  is not changed by this build; its rows still name make signoff at 7c8d45a, the last build that
  went through.
- The three-hour limit: the detailed route took 2 hours 27 minutes with its route ECO round (52
  minutes and no round at 7c8d45a, on 14 threads against 12 here). With the master under the
  strip the router needed all 20 iterations; config.mk's note that one round fits the limit held
  at 7c8d45a and did not here.
- The top's setup: with the master in the south, -129.8 ps at SS before the ECO (request
  broadcast round the strip); at 7c8d45a, with the master east of the strip, -103.4 ps before the
  ECO and -32.5 ps after it (response paths). The register bus needs both its request broadcast
  and its responses short: 7c8d45a had the responses long, 7daeb84 the requests. Trial 9 (master
  split, control and requests with the ring node in the north, responses in the south) met at
  placement, and its global route overflowed in the north channel (5,019 overflows, GRT-0116).
- The global route's estimate misses long channel nets badly: +152 ps at global route against
  -129.8 ps routed on the same request paths, and at 7c8d45a +26.6 against -103.4 ps.
- The detailed route needed its 20 iterations and a route ECO round and still left 9 markers at
  rep3's west edge by the pipe 2 and 3 request stations (7 before the round).
- The 100 um wire bound (repair_design.tcl) cleared every data slew miss on this reading; it is
  kept (332cbe5) and has not yet been built with the master left to the placer.
