Reserved update-record bits: tied in the top
=============================================

The early sign-off of the top on the first abstracts failed ``constrained`` with 18 unconstrained
endpoints, ``u_rep0/upd_i[114]`` to ``[119]`` and the same bits of rep1 and the east update
station. Record bits 119 to 114 are always zero, so synthesis drops their port registers in the
central engine and drives ``upd_west_o[119:114]`` and ``upd_east_o[119:114]`` from a constant
through buffers. The engine's timing model then has no arc on those pins.

First attempt: a ``keep`` attribute on the engine's update port registers (a4c754c). The engine was
synthesized and placed again with it (``make -C flow top-place NUM_CORES=8``), but the attribute did
not act: the netlist still drives the six bits of each port from one constant net::

  BUFx2_ASAP7_75t_L _50797_ ( .A(_27427_), .Y(upd_west_o[114]) );

and the rebuilt slow view has no timing group on ``upd_west_o[114]``. The attribute was taken out
of the RTL again. The placed engine was not synthesized again after that, since the attribute had
not changed its netlist. That placement gave:

================================ ============== ==============
Figure                           before         with keep
================================ ============== ==============
Cells at synthesis               27,693 placed  27,946
Worst setup slack, SS, placed    +116.0 ps      +74.3 ps
Setup TNS, SS                    0              0
Hold, FF, ideal clock            -23.9 ps       -48.8 ps
Utilization                      52.5%          52.6%
================================ ============== ==============

Fix: the top ties record bits 119 to 114 to zero between the engine and its loads
(``RESERVED_BITS`` in rtl/top/fdb_top.sv), so no replica pin or station register is timed from
those outputs. The bits are zero by definition, so the function is unchanged; the bench passes
on it. The engine's six unread output pins per port stay in its abstract without arcs.
