CI checks and early sign-off on the placed partitions
====================================================

``make -C flow replica-check`` runs the flow through global placement and then two scripts of our
own. flow/check_placed.tcl runs once per mode (func with the test pins held, as sign-off reads it,
and shift) and fails on a constraint that matches nothing, an unconstrained endpoint or unclocked
register, an illegal macro (not fixed, outside the core, off the grid, overlapping) and an open
supply pin or a broken supply net. flow/check_floorplan.tcl holds the design and the run's ORFS
settings to utilization at the floorplan, keep-outs, pin sides and spans, macro orientation and
edge distance, scan chains traced port to port, and the routing layers.

What the checks found
---------------------

On the first replica placed after global placement, check_placed failed with 3,288 open supply
pins, every one on a buffer that timing-driven placement or port buffering had added::

  FAIL: supply: place3682/VDD is not on a POWER net
  FAIL: supply: 3286 more open supply pins

global_connect now runs after global placement, after resizing and after the setup repair.

In shift mode the check found 2,528 unconstrained endpoints, the SI pins and scan outputs behind
the learn filter's clock gates. shift.sdc held test_mode at 1, and OpenSTA passes no clock edge
through an ICG whose SE is held at 1. test_mode now stays free in shift and gets a port budget.

On the central engine check_floorplan failed twice::

  FAIL: macro: u_ptr.u_mem stands 8.36 um from a core edge
  FAIL: pins: lrn_credit_o[0] on the west edge, planned south

The pointer SRAM had its pins aligned with the column, which left it 8.36 um from the west edge,
so it now sits flush with the edge and its pins face a pocket of the spine. The pin failures were
the check's own: it read ``lrn_credit_o[0]`` as a glob with a character class.

Deliberate bad input
--------------------

A copy of the placed replica was damaged by build/flow/bad/make_bad.tcl (u_way0 moved onto the
inner column and turned to R0, one end cap's VSS disconnected), and the func SDC was copied with
``res_o*`` misspelt as ``result_o*``. check_placed exited 1::

  FAIL: constraint: [WARNING STA-0366] port 'result_o*' not found.
  FAIL: timing setup: Warning: There are 20 unconstrained endpoints.
  FAIL: macro: u_ovf0.u_mem overlaps u_way0.u_mem
  FAIL: macro: u_way0.u_mem overlaps u_way3.u_mem
  FAIL: supply: PHY_EDGE_ROW_1_3_Right_0/VSS is not on a GROUND net
  check_placed: 26 failures in build/flow/bad/bad_3_3.odb with bad_func.sdc

On the undamaged database and SDC both modes gave ``check_placed: clean, 11 macros, 2 supply
nets``.

check_floorplan on the same database exited 1::

  FAIL: macro: u_way0.u_mem is R0, its pins face the logic only as MY
  check_floorplan: 1 failures

Early sign-off
--------------

The first early run on the replica failed the sdc check: no ``[[timing.port]]`` gave the port
budgets, driver and load, and ``clk`` had no driving cell. With the clock given the same
BUFx4_ASAP7_75t_R driver and a ``[[timing.port]]`` entry in the configuration (input and output
[-0.06, 0.4] ns against the mean arrival, BUFx4_ASAP7_75t_R, 2 fF), both placed partitions gave::

  PASS  lock, placement, exceptions, constrained, sdc
  SIGNOFF PARTIAL fdb_replica (not signed off): 5 passed
  SIGNOFF PARTIAL fdb_central (not signed off): 5 passed

These runs used a configuration in the build folder with the ``[[mode]]``, ``[[inserted]]`` and
``[[timing.port]]`` entries that signoff/fdb_replica.toml and fdb_central.toml do not have yet.
