Top timing ECO on the routed database (trial)
=============================================

The top's hold repair runs before routing, on placement parasitics, and the top skips repair at
global route. The routed top of make signoff at 00a18e2 then missed hold at FF in shift mode on two
scan links between register bus stations (sign-off: -21.6 and -10.9 ps), and its key input ports by
up to 1.9 ps. We tried a timing ECO stage on that routed database: extract, put delay cells in front
of every endpoint under a 10 ps hold target, legalize, and route again only what changed
(``flow/fdb_top/timing_eco.tcl``, run on a copy of ``5_2_route.odb`` with the detailed route stage's
own settings, 4 threads, commit 0560a62 plus the script).

What it found
-------------

OpenRCX's extraction gave the same worst setup as sign-off, -103.2 ps, and the same register to
register hold misses:

::

  timing_eco: round 1, before: worst setup -103.2 ps, worst hold -34.9 ps
  timing_eco: g_bus[0].u_response.payload_q[2]$_DFF_P_/SI hold -21.6 ps, setup 629.1 ps, 2 cells
  timing_eco: g_bus[0].u_response.payload_q[24]$_DFF_P_/SI hold -10.9 ps, setup 611.3 ps, 2 cells
  timing_eco: round 1, 9 endpoints to repair, 274 left

The -34.9 ps is a key input port. Paths from input ports read up to 33 ps worse here than at sign-off,
because the port delays count from the I/O clock's reference register, which a session with both
corners chooses differently from sign-off's sessions of one corner. The script therefore leaves
every path that starts at a port (274 endpoints) and reports it. A first run without that rule
planned 283 endpoints and moved 490 cells in legalization.

Why it is not in the flow
-------------------------

With 9 endpoints, 11 cells went in and legalization moved 11 cells by at most a few sites. Incremental
global routing then routed the changed nets, but the detailed router's first iteration worked over
the whole top: 10% of it took 4 min 9 s on 4 threads, the pace of the full route (0 min 52 s on 14
threads at 00a18e2, where the full route took 76 min). An ECO that routes the top again costs
about an hour inside make signoff, so the run was stopped there and the stage is not in the flow.
The hold misses that it targets are addressed at their cause instead: the replica clock pin at the
middle of its south edge (mirror-image H-tree arms), and the top's hold margin of 25 ps.

Not done: the routed result of the ECO, its extraction after routing and a sign-off run on it.
