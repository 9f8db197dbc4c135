Sizing ECO on the routed top of make signoff at 7c8d45a
=======================================================

One trial of a timing ECO by sizing and buffering (flow/fdb_top/eco_resize.tcl), run by hand on a
copy of the routed top of make signoff at 7c8d45a (runs/signoff_7c8d45a.rst), outside make signoff,
on eight threads. The run used a copy of the script with the paths written in and the LVT filler
and decap cells; the committed script takes them from the environment and was not run as it stands.
The released layout is not changed by it.

Repair read the routed wires from the flow's SPEF (SS, test pins held) and the 30 setup misses at
-32.5 ps::

  [INFO RSZ-0094] Found 31 endpoints with setup violations.
      final |       0 |      32 |        0 |      0 |     0 |    +0.0% |    5.651 |        0.0 |        0.0 |      0 | g_bus\[0\].u_request.payload_q\[18\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 32 instances: 29 up, 0 up match, 0 down, 3 VT
  eco_resize: 17 new or resized cells
  eco_resize: 29 nets to route again

So sizing alone, in 10 seconds, took the estimate from -32.5 ps to +5.7 ps; buffering found no net
to split (RSZ-0075 on the master's multiplexer and the wire buffers). The incremental global route
took a second. The detailed route then went over the whole top: its first iteration took about
20 minutes and left 1,026 markers (the flow's full route: 6,257), the second 605, and in the
third, about 36 minutes in, it stopped::

  [ERROR DRT-1231] Pin u_update_east_a.payload_q\[43\]$_DFF_P_/SI does not have access point

on a station register's scan input. No database was written, so the routed result, its
extraction and its timing are not known. What this shows: the sizing that the top's setup misses
need is small (17 cells) and found at once on the routed parasitics, while routing the changed
nets again costs a detailed route of the whole top and can stop on a pin that the ECO did not
touch. The next trial destroys the wires of the nets round that pin too, as the router asks, and
keeps the route to the changed nets' region.
