Run 17: no supply stacks over the SRAMs (not taken)
====================================================

Over an SRAM the only layer that runs east to west is M6 (run 14). The engine's power
grid stacked vias from its M5 straps to its M8 straps at every crossing, over the SRAMs
too, and each stack left a pad of 0.054 x 0.522 um on M6 and on M7. With M8 straps in
pairs every 5.4 um, about a fifth of the M6 tracks over each SRAM column met a pad
somewhere along the column, and a wire on such a track could not cross. The SRAMs need
none of those stacks: their supply pins are on M4 and reach the M5 straps through the
SRAMs' own macro grid, and each M5 strap over an SRAM reaches M8 through the stacks in
the band above the SRAM.

The power-grid stage now removes the vias from M5 to M8 and the M6 and M7 pads that lie
wholly inside an SRAM (``stack_free_macros`` in ``flow/engine/setup.tcl``), 5,188 shapes,
and the grid check then still finds every supply shape connected. Nothing else changed,
so the placement differs only through the router's view of the grid. The netlist and the
tile are those of run 16 (the tile's GDS is byte for byte the same).

A trunk buffer of this layout drove clock pins over the slew that the ECO's clock-driver
swap aims at, and the swap stopped on the buffer's dont-touch, which keeps the trunk from
repair. The swap now lifts the dont-touch for the swap of the same footprint and sets it
again.

Global route
------------

.. list-table::
   :header-rows: 1

   * - column
     - run 16 (over the SRAM / band above)
     - run 17 (over the SRAM / band above)
   * - ``u_bank2``
     - 820 / 1,424
     - 399 / 1,004
   * - ``u_psum1``
     - 718 / 939
     - 298 / 647
   * - ``u_bank3``
     - 82 / 9
     - 1 / 2
   * - ``u_bank4``
     - 214 / 59
     - 48 / 11
   * - ``u_psum2``
     - 357 / 211
     - 5 / 111
   * - ``u_bank5``
     - 949 / 1,362
     - 576 / 906
   * - the other columns
     - 16
     - 16
   * - outside the columns
     - 424
     - 501
   * - all, before repair
     - 7,584
     - 4,525
   * - by layer, the router's final table
     - M6 4,556, M4 1,981, M2 1,183
     - M6 2,518, M4 1,518, M2 712

.. image:: ../doc/engine_congestion_run17.png

The engine from the die edge to y 90 um with each gcell edge over its tracks marked, drawn
by ``flow/engine/congestion_picture.tcl`` from this run's ``global_route.def`` and
``congestion.rpt`` (run 16's picture looks like run 11's in run 14).

The overflow fell by 40%, and by half over the SRAMs. What is left lies over banks 2 and
5 and psum 1 and in the band above them, where the cells placed there take M2 and M4.
That part has the cause that run 14 gave: the middle units spread over the columns on
either side of the A-queue pair, and their own wiring and the wires to the far tiles
cross those columns. Capping the band's cell density at 30% on top of this grid was tried
again and was worse (6,643 tracks, 3,259 of them in the band over bank 2, and -62.3 ps
at global route after repair), so it was dropped.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - run 16
     - run 17
   * - after the tree, repaired (SS)
     - +4.9 ps
     - +3.1 ps
   * - global route, repaired (SS)
     - -24.6 ps
     - -15.5 ps
   * - global route, repaired, hold (FF)
     - -8.2 ps
     - +10.0 ps
   * - after the ECO (SS)
     - +16.4 ps
     - +23.5 ps
   * - final, setup (SS)
     - +16.2 ps
     - +22.7 ps
   * - final, hold (FF)
     - +10.1 ps
     - +10.4 ps
   * - clock at SS, latency and skew
     - 396.7 to 432.5 ps, 35.8 ps
     - 389.8 to 430.7 ps, 40.9 ps
   * - router violations
     - 0
     - 0

::

   flow: eco_repair                   added 6751, removed 0, resized 2290, swapped 755, moved 1230
   flow: clock_drivers_swapped        12
   flow: launch_registers_swapped     0
   flow: final_setup_wns_ss           22.7
   flow: final_hold_wns_ff            10.4

Sign-off checks
---------------

A run of the sign-off command with ``--only size,placement,routing,power,slack --record``
on this layout passed all five::

   PASS  slack        39 of 39 items passed, 1027 s
   PASS  routing      6 of 6 items passed, 1648 s
   figures: ... cell_area_um2=18963 wire_length_um=1.2104e+06 power_mw=125.85 period_ns=0.709 setup_slack_ns=0.025557 hold_slack_ns=0.009819

Setup is +25.6 ps at SS (run 16: +19.4 ps) and hold +9.8 ps at FF (run 16: +9.1 ps).
Cell area rose by 2.0%, from the ECO's larger resizing. The record takes this run's
figures but power. Without a tile run in its folder this run counted each tile at the
power of its Liberty view, none, and so gave 125.85 mW. A whole run counts each tile at
the 19.09 mW of the tile's own run, which gives about 278.6 mW, so the record keeps run
16's whole-run figure of 278.1 mW. This also explains the 125 mW of the first whole run
on run 16, which had found no tile run in its folder.

Static drop
-----------

The ``--only`` run above left out the IR check. The release run at commit ab2a93e
(run 18) passed the tile and 18 of the engine's checks on this layout and then
failed the engine's IR check::

   FAIL  ir           0 of 2 items passed, 1441 s
           fail drop/VDD: 6.0596 % (at most 1.5), 42.4 mV at u_psum3.u_macro (630.872, 22.272)
           fail drop/VSS: 5.5117 % (at most 1.5), 38.6 mV at u_psum3.u_macro (630.872, 21.888)

Run 16's grid reads 0.63% there (at ``u_aq1``). Each SRAM draws its supply through its
M4 pins into the M5 straps above it, and those straps, 0.12 um wide, must then carry it
up to 40 um to the first stack in the band. The stacks over an SRAM are what feed it,
and the run was stopped. The grid of run 16 was restored (commit eaf669e), and the
record went back to run 16's figures. The clock-driver swap's mend for dont-touch trunk
buffers stays, since it changes nothing where no trunk buffer passes the slew (run 18).

A middle course was tried after the release run: the stacks under every third pair of M8
straps kept over each SRAM, the rest removed (3,193 shapes). It was judged at the end of
the flow and by the sign-off command's power and IR checks alone (``--only power,ir``,
with the tile's run of release 1.0 in its folder), and was not taken:

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (all stacks)
     - every third pair
     - no stacks
   * - global-route overflow before repair
     - 7,584
     - 5,997
     - 4,525
   * - final setup at SS, flow
     - +16.2 ps
     - +13.5 ps
     - +22.7 ps
   * - final hold at FF, flow
     - +10.1 ps
     - +10.3 ps
     - +10.4 ps
   * - sign-off static drop, VDD
     - 0.63%
     - 1.10%
     - 6.06%
   * - router violations
     - 0
     - 0
     - 0

The drop stays within the engine's 1.5% but takes most of it, for a fifth less overflow
and 2.7 ps less setup, with the overflow still far from zero. The layout moves with the
grid as it does with small netlist changes, so the setup figures differ by more than the
grid explains.
