Run 02: tile routed to GDS, engine to global route
==================================================

Netlists after the feeder and collector rework and SLOTS = 20: 24,381 cells in the tile,
66,640 of the engine's own, 261,688 over all levels.

Tile
----

The tile went through clock tree, repair, global and detailed routing to GDS and its
timing views. The tree's latency at SS is 184 to 194 ps (mean 188 ps) with 9.3 ps of
skew over 6,801 registers; at FF it is 111 to 121 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
   * - after the tree
     - +9.1
     - -16.0
     - -4.1
   * - after repair
     - +28.8
     - +24.2
     - +10.0
   * - global route, before repair
     - -45.1
     - +14.2
     - -7.6
   * - routed and extracted
     - +33.3
     - +32.0
     - +10.6

The detailed router reported 0 violations and the antenna check found none.

Engine
------

The engine's stock tree and repair left setup at -305 ps after the tree and -287 ps after
repair at global route. Global route overflowed by 7,438 tracks, nearly all of it over and
just above the columns of u_bank2 (1,141 and 1,747) and u_psum2 (1,199 and 2,063).

Not run: detailed routing of the engine, and the sign-off command on either level.

Next
----

The engine's long paths are being registered in the RTL, and the wires over the two
crowded SRAM columns are to be counted against the units that own them.
