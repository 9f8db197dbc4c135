Early sign-off at the three levels
==================================

The early runs read each level's placed database (``3_place.odb``) with ideal clocks and no
parasitics, in both modes, and judge lock, sdc, constrained, exceptions and the taps::

  signoff run signoff/fdb_replica.toml --early .../fdb_replica/base/3_place.odb -j 4 --out build/signoff-early/fdb_replica
  signoff run signoff/fdb_central.toml --early .../fdb_central/base/3_place.odb -j 4 --out build/signoff-early/fdb_central
  signoff run signoff/fdb_top.toml --early .../fdb_top/base/3_place.odb -j 4 --out build/signoff-early/fdb_top

The partition databases are those of ``fdb_partitions_place_abstract.rst``. The top's is the
placement without working fences of ``fdb_top_place.rst``, kept in ``build/flow`` since the fenced
run did not finish.

Partitions
----------

Both partitions gave SIGNOFF PARTIAL with every judged check passing::

  PASS  placement    2 of 2 items passed    (14149 of 14149 cells on a tap's row)
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  figures: timed_endpoints=17376 exceptions=2 excepted_endpoints=0

The central engine gave the same items, with 27,693 cells and 19,864 timed endpoints.

Top
---

The configuration as it stands stops before any timing check, because the partitions' [[macro]]
entries give no typical Liberty::

  ERROR sdc          error run: a macro's lib has no entry for TT, typical or typical

The flow now writes a typical view too (``fdb_replica_tt.lib``, ``fdb_central_tt.lib``). A copy of
the configuration in ``build/flow/signoff/fdb_top.toml`` names it, adds the scan ports as inserted,
includes the bump list as power sources and gives the shift mode the functional port budgets. With
that copy the run reads:

::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed      (6205 of 6205 cells on a tap's row)
  FAIL  constrained  17 of 19 items passed
        fail endpoints/func: 18 endpoints are unconstrained: u_rep0/upd_i[114], u_rep0/upd_i[115], ... and 13 more
        fail endpoints/shift: (the same 18)
        note: 6 register inputs are timed in no mode, by exceptions or case analysis: u_update_east_a.payload_q[114]/D ...
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  figures: timed_endpoints=6186 exceptions=20 excepted_endpoints=772 max_delays_ns=5.8

Without the shift-mode port entries, sdc failed on input_delay/shift and output_delay/shift (key,
half, ring and result ports had no [[timing.port]] in shift mode).

The unconstrained endpoints are record bits 114 to 119 of the update ports. They lie between the
flush-clear bit (113) and the check byte (120 to 127) and carry nothing. The central engine drives
upd_west_o[119:114] and upd_east_o[119:114] from a tie cell through buffers, with no port register,
so its timing model has no arc on them. The top then sees no arrival at rep0 and rep1's upd_i
pins, nor at the east update station. In flat timing they are constants and nothing fails. Two
fixes would serve: the engine keeps these bits in its port register (synthesis removes a register
with a constant input, so it must be kept), or the abstract gives such outputs a constant function
(``function : "0"``) in the Liberty. Narrowing the ports would change the record layout of the
interface specification.

Not judged here: slack, clock latencies, reference pins, parasitics and everything after placement.
