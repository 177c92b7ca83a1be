Run 12: the ECO stage
=====================

The post-route fixes have left the final stage for a stage of their own, ``eco``, which
runs on the routed database between ``route`` and ``final``. Both levels were rebuilt
from their synthesized netlists through the new stage, and the final DEF, GDS, netlist,
abstract and timing views of each came out byte for byte as before.

Stage layout
------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``flow/lib/eco.tcl``
     - the stage: loads ``route.odb``, reads the extracted wires and both corners, runs
       the level's ECO file, connects supplies, saves ``eco.odb``, ``eco.def`` and
       ``eco.v``, writes the change list and reports timing on a fresh extraction
       (``eco.spef``); also the shared steps (clock-driver swap, launch-register swap)
   * - ``flow/tile/eco.tcl``
     - repair on extracted wires, then the launch-register swap
   * - ``flow/engine/eco.tcl``
     - repair on extracted wires, the clock-driver swap at 68 ps (SS), then the
       launch-register swap
   * - ``flow/lib/finish.tcl``
     - loads ``eco.odb``; filler, supplies, placement and routing checks, the final
       database, DEF and netlist, then timing on ``final.spef``

The stage is keyed like the others (``eco.key`` on the common files, both ECO files and
``route.key``), and ``final.key`` now follows ``eco.key``. Each step is wrapped so that
every instance it adds, removes, resizes, swaps to another threshold voltage or moves
is listed in ``build/flow/LEVEL/eco_changes.txt`` with its old and new master, and the
log carries one summary line a step and the total::

   flow: eco_repair                   added 6724, removed 0, resized 1684, swapped 164, moved 1916
   flow: clock_drivers_swapped        4
   flow: eco_clock_drivers            added 0, removed 0, resized 0, swapped 4, moved 0
   flow: launch_registers_swapped     1
   flow: eco_launch_registers         added 0, removed 0, resized 0, swapped 1, moved 0
   flow: eco_cells_changed            10493

``scripts/check_flow_results.py`` (``make flow-results``) now fails a level whose
``eco.log`` lacks that total, and takes the router's violation count from the final
stage's check of the whole layout, which covers the ECO's routes, rather than from
``route.log``.

Check
-----

Commit 4f57bfe was exported to a folder of its own and run with
``make flow-tile flow-engine FLOW_BUILD=build/flow_eco THREADS=4 FLOW_THREADS=4``, with
copies of the current synthesized netlists given as ``TILE_NETLIST`` and
``ENGINE_NETLIST`` (tile md5 ``5b43aec1``, engine ``b74cfaed``). The engine read the tile
views of that build. The reference is ``build/flow`` as run 11 left it, whose stage keys
match the committed sources at commit 4d1397b.

.. list-table::
   :header-rows: 1

   * - File
     - Run 11 (md5)
     - Run 12 (md5)
   * - tile ``final.def``
     - 36eeae23d1b87577655175822ab5f853
     - 36eeae23d1b87577655175822ab5f853
   * - tile ``final.gds``
     - 4c443dd9ff40eefcdf765d7904ad969e
     - 4c443dd9ff40eefcdf765d7904ad969e
   * - engine ``final.def``
     - bdb5ccf31c70b3ded83d67853110ae9c
     - bdb5ccf31c70b3ded83d67853110ae9c
   * - engine ``final.gds``
     - d5b917d032e18b02cb618254cf07bcd8
     - d5b917d032e18b02cb618254cf07bcd8

``final.v``, ``route.def``, the abstract LEF and the SS, TT and FF views of both
levels (early views too) are also identical, and so is every ``final_*`` figure of
both final logs (32 at the engine, 24 at the tile; engine setup +1.7 ps at SS and hold
+10.2 ps at FF, tile +23.1 ps and +10.2 ps), as are the ``routed_*`` figures and swap
counts now in the ECO log.

Three files differ, none of them in content:

- ``final.odb``. The old final stage reproduces its own file exactly when run again on
  ``route.odb``, so the difference comes from the split. Each of the two databases,
  read and written again in a session of its own, gives the same file (tile
  ``354017fd``, engine ``0d97a8d1``), and instance, net, wire and guide counts agree.
- ``final.spef``. The final stage now reads timing through the common extraction step
  and copies its file to ``final.spef``. It holds the same nets and values; only the
  name map is numbered in the order of the reloaded database. It is byte for byte the
  extraction that the views stage makes from ``final.odb``.
- Stage logs, which now split between ``eco.log`` and ``final.log``.

The ECO stage's own timing reads 0.1 ps better at SS than the final stage's (engine
+1.8 against +1.7 ps). Filler and decap cells come only in the final stage, and with
them the extracted capacitance of the engine rises by 0.50 pF (0.22%) over 57,418 nets.

In the same build the engine's ECO stage took 199 s and its final stage 37 s, against
301 s for the old final stage run once on the run-11 ``route.odb`` at four threads. The
machine was shared, with a load of about 25 during the second, so these times are no
more than a guide. The stage's files (``eco.odb``, DEF, netlist and SPEF) take about
650 MB at the engine and 160 MB at the tile.

Not run: the sign-off command, equivalence of the final netlists and the gate-level
checks. These read only the files shown above to be unchanged.
