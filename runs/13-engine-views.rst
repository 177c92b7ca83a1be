Run 13: engine views that derate each delay once
================================================

The engine's timing views are what the accelerator closes against. Run 10 put the
derates into the delay arcs of every view and noted that the engine's own views then
derated the tile part of a path twice. This run finds which arcs that reached, rewrites
the views so that each delay is derated once, and holds the engine's views against the
engine's own flat timing with ``make engine-view-timing``. Everything below is on the
layout of run 11 (``build/flow``); the engine's new views were written into a scratch
folder, since the flow's views key changes with the fix (see Rebuild).

Cause
-----

The engine's views are written in a session that reads each tile by its views, which
hold the tile's 5% derates already, and the engine's constraints set a derate of 1.0 on
the tile cells so that the session does not derate them again. The timing model writer
writes every delay arc without derates (run 10), so a delay arc of the engine's view
held the engine's part of the path without derates and the tile's part with them.
``flow/lib/view_derate.py`` then scaled the whole arc by 1.05 (late) or 0.95 (early),
which derated the tile's part a second time.

The views were written twice on the same database, before and after the fix, and every
arc evaluated at 20 ps input slew and 10 fF. Only arcs that pass through a tile moved:

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS, new minus old
     - FF, new minus old
   * - ``clk`` min_clock_tree_path (the earliest register is in a tile)
     - +7.9 to +8.1 ps
     - +4.8 to +5.0 ps
   * - ``clk`` max_clock_tree_path (the latest register is in a tile at FF only)
     - unchanged
     - -4.5 to -7.5 ps
   * - ``clk`` to ``scan_out``, 56 chains that end in tiles, late / early
     - -19.6 to -23.3 / +15.9 to +20.2 ps
     - -11.8 to -15.2 / +10.2 to +12.9 ps
   * - ``scan_en`` to ``scan_out``, same chains, late / early
     - -38.8 to -59.2 / +30.9 to +47.8 ps
     - -22.4 to -34.0 / +18.8 to +27.9 ps

No setup or hold arc changed, since the model writer derates those in the session
itself, and no clock-to-output arc of a functional port changed. The engine registers
each functional port at its edge, so no functional port path passes through a tile. The
double derate therefore never reached a functional-mode port slack. It moved the clock
latency that the views give the level above, and the scan outputs of the shift mode.

Fix
---

``flow/lib/views.tcl`` now reads a copy of each tile view with the derates taken out
(``view_derate.py --remove``, with an early view cut from it), and its copy of the
constraints leaves out the derate of 1.0 on the tile cells. The session then derates a
tile's arcs as it does its own cells, the model writer's arcs are without derates from
end to end, and ``view_derate.py`` derates each delay once. ``--remove`` stops on a view
that carries no derate line, and on a view whose derates differ from the constraints'
(both seen once by hand), since the tile part would then not scale with the rest of the
path. Taking the derates out of the SS tile view and putting them back gives the view
byte for byte. The tile's views written by the new script are byte for byte those of
run 11.

The copy of the constraints also leaves out the false paths on the scan data ports, as
it already did the scan enable's case analysis. The engine's views gain a setup and a
hold arc on each ``scan_in`` bit (they had none) and serve the shift mode. No other arc
changed.

Check
-----

``make engine-view-timing`` times the engine twice in ``sta`` at SS and FF
(``scripts/engine_timing.tcl``) and compares them (``scripts/engine_compare.tcl``):

- flat: the engine's final netlist with the tiles' netlists, the engine's extraction and
  each tile copy's by ``read_spef -path``, the engine's functional constraints with the
  5% derates and the SRAMs' 10%, every loaded driver annotated;
- views: a wrapper that holds only ``rajgir_engine``, read by its late and early views,
  the same constraints, and a derate of 1.0 on the engine instance.

It compares the setup and hold slack of every port, and the earliest and latest register
clock arrival (flat over the engine's and the tiles' registers, from the views through
their clock-tree paths). It fails on a difference over 10 ps, on a port that one session
lacks or times and the other not, and on a port untimed on both sides without a listed
reason. Because a view holds no register arrival for the budgets to count from, both
sessions read the constraints before the clock is propagated, so that port delays count
from the clock edge at the engine's clock pin. The slacks in the tables are therefore
offset from the budget slacks by the mean register arrival, alike on both sides.

.. list-table::
   :header-rows: 1

   * - Functional mode
     - SS
     - FF
   * - Port checks compared, over 10 ps
     - 3,926, none
     - 3,926, none
   * - Worst port
     - ``apb_penable`` setup, -7.3 ps
     - ``apb_penable`` setup, -3.5 ps
   * - ``rbus_in``, ``rbus_out``, worst
     - +0.2 ps, -0.7 ps
     - +0.2 ps, -0.5 ps
   * - Earliest ``clk`` arrival, flat / run-11 views / new views
     - 368.5 / 360.8 / 368.7 ps
     - 230.2 / 225.7 / 230.5 ps
   * - Latest ``clk`` arrival, flat / run-11 views / new views
     - 487.6 / 488.0 / 488.0 ps
     - 299.5 / 304.3 / 299.8 ps

With the run-11 views the same comparison also passes: its port slacks are those of the
new views, and the clock arrivals are 7.7 ps (SS) and 4.8 ps (FF) off, under the limit.
The APB inputs read 3 to 7 ps pessimistic in the views at both corners, and were not
looked into further.

The reset inputs are not held. Each is bounded by a maximum delay of one core period
that ignores clock latency, which no Liberty arc can carry, and the views' setup arcs
hold the capture latency inside the engine. The comparison prints both figures: at SS,
``rst_n`` reads +689.7 ps flat and +1093.9 ps from the views, ``prst_n`` +699.9 and
+763.7 ps. The level above must hold these inputs by the engine's own bound and not by
the views. The unused input bits and the constant AXI outputs are untimed on both sides,
each with its reason in the script.

Bad input
---------

A copy of the new SS late view with the clock-to-output arcs of ``rbus_out[100]`` moved
15 ps later (``build/views_dev/bad``) fails the check, and the FF pair still passes::

   make engine-view-timing ENGINE_VIEWS=build/views_dev/bad ETIM=build/views_dev/etim_bad
     rbus_out[100]        out  setup      -188.5     -204.1      -15.6
     1 of 3926 port checks and 0 clock arrivals differ by more than 10.0 ps
     worst: rbus_out[100] setup, -15.6 ps
   make: *** [Makefile:216: engine-view-timing] Error 1

Shift mode
----------

The same scripts ran once by hand in the shift mode (``ETIM_MODE=shift``), which the
make target leaves out. ``sta`` passes no clock edge through a clock gate whose scan
enable is held at 1, which leaves the registers behind every gate untimed in the flat
session. 34 ``scan_out`` and 11 ``scan_in`` ports are untimed there, presumably for that
reason (not traced). On the scan ports that it times:

.. list-table::
   :header-rows: 1

   * - Shift mode
     - Run-11 views
     - New views
   * - ``scan_out``, 46 ports, SS
     - setup: 32 over 10 ps, worst -27.1 ps (``scan_out[0]``); hold: 32 over, worst
       -19.6 ps
     - none over; setup worst -5.4 ps (``scan_out[6]``), hold +2.3 ps
   * - ``scan_out``, 46 ports, FF
     - setup: 32 over, worst -17.5 ps (``scan_out[20]``); hold: 16 over, worst -11.2 ps
     - none over; setup worst -4.4 ps (``scan_out[1]``), hold +1.1 ps
   * - ``scan_in``, 69 ports
     - no arcs
     - none over; worst -1.0 ps (SS), -1.5 ps (FF)

The shift comparison as a whole fails, for reasons that this run does not change. One
view serves both modes, and its arcs are those of the functional mode with the scan
enable free. The views time 366 functional ports in shift that the flat session leaves
untimed there, 322 inputs and 44 AXI read-address outputs. Whether a register's scan
input or a stopped clock gate leaves each one untimed was not examined port by port.
The views also read hold at ``a_data[63:61]`` 35 to 37 ps (SS) and 25 to 26 ps (FF)
pessimistic, most likely from a functional path in their arcs that the shift mode turns
off (not traced).

Bus hop between abutting engines
--------------------------------

``scripts/bus_hop.tcl`` puts two engines side by side in ``sta``, read by the new views,
the west one's ``rbus_out`` meeting the east one's ``rbus_in`` bit for bit with no wire,
and a 709 ps clock that reaches both clock pins at the same instant, with 21 ps setup and
8 ps hold uncertainty:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hop setup slack
     - Hop hold slack
   * - SS
     - +255.9 ps (bit 25)
     - +191.3 ps (bit 185)
   * - FF
     - +461.9 ps (bit 25)
     - +86.1 ps (bit 185)

The east engine's clock may therefore arrive at its pin up to 86.1 ps after the west
one's or 255.9 ps before it. The run-11 views give the same figures, since no bus arc
changed.

Rebuild
-------

The fix changes the views key of both levels, and the engine's floorplan key follows
the tile's views key, so ``make flow-tile flow-engine`` writes the tile's views again
(byte for byte as now) and lays the engine out again from the floorplan. Until then
``build/flow`` holds the run-11 views.

``make handoff`` ran once on run 11's outputs with the flow's targets held old
(``make -o``), and the folders were removed afterwards, since their manifests named the
current commit for files that an older one built. Not run: the TT corner, and the
engine's whole sign-off run, which reads the engine by its layout and not by these views.
