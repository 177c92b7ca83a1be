Run 10: tile views with their derates, and the engine closed against them
=========================================================================

Flat timing of run 09 read every tile output 14 to 21 ps later at SS than the tile
views gave it, and 8 to 12 ps earlier at FF. Tile inputs agreed within 1.4 ps.

Cause
-----

The tile was timed alone, from the view constraints, and its views were written in the
same session. The path from ``clk`` to ``res_valid`` read 364.7 ps there with the 5%
derates and 347.4 ps without them (10 fF on the pin). The view's late arc gave 347 ps at
that load. Writing the view with the derates removed, or with the clock's early derate
raised to 1.05, gave the same clock-to-output tables to the last digit, while the setup
and hold tables of the inputs changed. The timing model writer therefore derates the
input constraints but writes every delay arc (clock-to-output, combinational and the
clock-tree paths) without the derates of the constraints.

Each delay arc stands twice in the view, the late delays and, marked with ``sdf_cond``,
the early ones. A sign-off session takes the larger for setup and the smaller for hold.
Since the global derates apply alike to every cell and net of a path, the derated delay
of a path is its plain delay times the derate (347.37 x 1.05 = 364.74 ps and
322.29 x 0.95 = 306.18 ps, both as timed).

Fix
---

``flow/lib/view_derate.py`` now runs on each view after it is written. It reads the
global derates from the view constraints, multiplies the late group of each arc pair by
the late derate and the marked group by the early one, and the clock-tree paths likewise.
Transitions and constraint arcs are left alone. It stops on a view that is already
derated, an arc that is not one late and one early group, or cell and net derates that
differ (a test of the script fed it each case, and was removed later with the other
tests of the build scripts). The tile view has 680 arc pairs and the engine view 1,266.

The engine's own view is scaled the same way. Its paths into the tiles already carry
the tile views' derates, so the clock-tree paths that end inside a tile, and any arc
through a tile, come out about 5% pessimistic in that part.

Results
-------

The tile's layout did not change (its GDS hash is that of run 09). The engine was laid
out again from the floorplan against the new views, by ``make flow-engine`` at commit
d463a44.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - Engine setup, flow (SS)
     - +9.3 ps
     - +6.0 ps
   * - Engine hold, flow (FF)
     - +9.5 ps
     - +10.1 ps
   * - Overflow before repair
     - 9,563
     - 9,806
   * - Engine clock, flow (SS)
     - 409 to 460 ps, 50.8 ps skew
     - 415.7 to 456.4 ps, 40.7 ps skew (corrected in run 11)
   * - Router DRC
     - 0
     - 0
   * - Ports over 10 ps, views against flat (``make flat-timing``)
     - 8,904 of 10,336 at SS, 1,051 at FF
     - none; worst 1.5 ps at SS, 0.7 ps at FF
   * - Worst flat port slack without reconvergence credit
     - +30.5 ps (SS), -2.5 ps (FF)
     - -4.6 ps at u_tile4/res_sum[19] (SS), +0.3 ps (FF)

The flat session times without reconvergence credit on both sides of the comparison,
so its worst slacks are lower than the flow's and sign-off's, which take the credit of
the shared trunk. The -4.6 ps port slack is such a figure and not a sign-off result.

Engine sign-off
---------------

The sign-off command ran whole on the engine of this run, with ``--record``, in 63
minutes on eight jobs::

   SIGNOFF FAIL engine (not signed off): 28 passed; failed: clocks; not applicable:
   frozen, antenna, rebuilt, faults, record
   fail slew/func/TT: 63.075 ps (at most 60), u_collector.beat_row[1][11]$_DFFE_PP_/CLK;
   4 of 24763 pins over

   figures: synth_cells=73677 cell_area_um2=18375 wire_length_um=1.2163e+06
   power_mw=282.87 period_ns=0.709 setup_slack_ns=0.013642 hold_slack_ns=0.009357

Slack (+13.6 ps setup, +9.4 ps hold), gatesim, drc, lvs, ir, routing, mutants and levels
passed on the corrected views. The one failure is clock-pin slew at TT on four collector
registers. The miss stood in ``signoff/pending``. This record first put it down to the
final stage's clock-driver swap at 68 ps at SS, saying the pins stayed under that at SS.
They did not: the flow read 87.1 ps there and had swapped the driver already. The cause,
an SRAM clock pin on the registers' leaf net, and its fix are in run 11.

The testbench was being edited in the working tree while this run went on (last edit
14 minutes before its end, after the bench, coverage and gatesim checks had finished),
and the run recorded the hash of the edited file, which was committed afterwards as
f632c60. The run's bench, coverage and gatesim checks used the testbench before that
edit. The layout checks do not read the testbench.
