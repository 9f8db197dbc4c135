ECOs
====

An ECO changes a level's frozen routed database in place of rebuilding it. The frozen design's RTL,
flow scripts and sign-off configuration stay as they are, so make still rebuilds exactly that
database, and the ECO lives beside them in ``eco/NAME/``. Nothing in the released design changes
for an ECO. make copies the frozen sources and database into ``build/eco/NAME/``, applies the ECO
there and gives the result its own sign-off run.

Files of an ECO
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco.mk``
     - ``ECO_LEVEL``, the level that the ECO changes, and ``FROZEN_REV``, the commit whose
       ``make signoff`` built the frozen database
   * - ``*.patch``
     - RTL or testbench changes, if any, for ``patch -p1`` in the project's root, applied in name
       order to the copy of the frozen sources
   * - ``eco.tcl``
     - the ECO script, run by openroad on a copy of the frozen routed database
   * - ``signoff.toml``
     - the ECO's sign-off configuration

The configuration stays in the ECO's folder, because ``signoff run`` takes a configuration from any
path and reads the paths in it from the project's root. It sets ``name = "eco_NAME"``, since the
default name would be the file's, and ``[vars] eco = "build/eco/NAME"`` for its paths. It holds:

- ``include`` of the level's own limits file, ``signoff/LEVEL.limits.toml``, as the level's
  configuration does, so the ECO is held to the specification's limits;
- the rest of the level's configuration, with the design, SDC and model paths moved into
  ``$eco/src``;
- a ``[frozen]`` table whose ``start`` is ``$eco/frozen.odb``, the copy of the frozen database, and
  whose ``keep`` names what the ECO must leave alone (a delay cell, for example, keeps ``logic``,
  ``clock_tree``, ``placement``, ``ports``, ``pins``, ``pin_order`` and ``outline``);
- the ECO's own targets as ``[[goal]]`` entries, such as the slack that it must reach and the
  ``cells_added`` and ``cells_moved`` figures of the frozen check.

Its open misses go in signoff/pending under ``eco_NAME``, like those of any level. The check
``record`` fails until runs/signoff.csv has rows for ``eco_NAME``, which only a run with
``--record`` writes.

Running an ECO
--------------

::

  make eco ECO=example_hold NUM_CORES=3 FROZEN_BUILD=/path/to/build

``LEVEL`` may be given too and must match ``ECO_LEVEL``. ``FROZEN_BUILD`` is the build folder of
``make signoff`` at ``FROZEN_REV`` (default ``build``). make runs three steps of eco/Makefile,
which can also be run one at a time (``make -f eco/Makefile src ECO=NAME``):

#. ``src``: ``git archive FROZEN_REV`` into ``build/eco/NAME/src``, then the patches; a patch that
   does not apply stops make. eco/design_json.py writes ``build/eco/NAME/design.json``, the level's
   design description with every path under the copy.
#. ``layout``: copies of the frozen ``6_final.odb`` (``frozen.odb``), ``6_final.sdc``, the
   synthesized netlist (``synth.v``) and sign-off's SS and FF parasitics, then ``eco.tcl`` with the
   flow's settings of the copy (FLOW_VARIANT ``eco``), then the flow's final report and GDS
   (``do-6_report do-gds``) into ``build/eco/NAME/results/asap7/LEVEL/eco/``.
#. ``signoff``: ``signoff run eco/NAME/signoff.toml`` into ``build/eco/NAME/signoff``.

An ECO script follows the usual round: read the database and sign-off's parasitics of each corner,
take out the fill, ``global_route -start_incremental``, the edit,
``detailed_placement`` with every unchanged cell LOCKED, ``odb::dbWire_destroy`` on each touched
net, ``global_route -end_incremental``, ``detailed_route`` with the flow's iteration limit, fill and
``global_connect``. It writes ``6_1_fill.odb``, which the final report turns into ``6_final.odb``.
Even for two nets, the router's first three passes sweep the whole block. On the replica with
three threads, pin access took 7.5 minutes and the passes 35, 32 and 16 minutes, and the first
pass left 228 violations that the third and fourth cleared, so an ECO there takes about two hours.

Note that ``files.synth`` is the frozen synthesized netlist. A patch that changes function needs a
netlist synthesized from the patched copy and its cones copied into the database, which this
Makefile does not do yet. The testbench reads its data (``tests/cases``) from the checkout, not
from the copy. scripts/signoff.sh does not run ECOs yet, so each one is run after ``make signoff``.

Records
-------

Each ECO run that decides something gets a record ``runs/eco_NAME.rst``: the report that the ECO
answers, the frozen commit and database, the lines of ``build/eco/NAME/eco.log`` that start with
``eco:``, the verdict with the lines for ``frozen``, ``slack``, ``goals`` and every failing check, a
table of the frozen run's figures against the ECO's, and what was not checked.

Example
-------

``eco/example_hold`` inserts one hold delay cell (HB3xp67) at the D pin of the replica's ``slot``
register, on the input-port path from ``upd_i[129]``, which misses hold by 17.7 ps at FF in
``make signoff`` at bcf1c36. Its run is in runs/eco_example.rst.
