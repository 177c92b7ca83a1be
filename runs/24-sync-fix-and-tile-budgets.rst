Run 24: synchronizers without reset, the tile at its port budgets, and both levels laid out again
==================================================================================================

Three changes reach the layouts in this run. The five ``sync_2ff`` synchronizers lose
their reset, so that the APB side sees a running core at once after ``prst_n`` alone
(commit 1e8aee9; the bench case ``prst_release`` of commit 2c836e3 fails before it and
passes after it). The tile's constraints and sign-off configuration take the
specification's port budgets (commit 39fad63). All four constraint files carry the
70 ps clock-path slew limit that the clock-tree stage builds to, and the routed clock
repair holds it again (commit 317c6a2). Both levels were synthesized and laid out again
at commit 7af2c1e, on this machine with 15 cores, after the machine had first rebuilt
run 20's GDS files byte for byte from commit b02e93d (engine md5 ``acc95ccf``, tile
``3a6d258d``).

The tile
--------

Synthesis took 24,641 cells (24,274 in run 20) and 14.6% SLVT. Run 20's tile, timed
against the new budgets, missed by up to 253.6 ps, and each trial below is a new layout
from the new constraints, the port paths read with the timer at SS on the final
database (slack in ps):

=========================  =========  ===========  =========  ==========  ==============  ===========
layout                     res_ready  spill_ready  feed_*     replay_*    outputs         hold (FF)
=========================  =========  ===========  =========  ==========  ==============  ===========
run 20 (old budgets)       -210.5     -253.6       -16.5      -27.9       -28.8           not read
skew 30 ps, hold margin 10 -32.8      -30.9        -3.5       -3.6        +3.7            +6.4 (flow)
skew 30, hold margin 5     -34.1      -30.7        -1.8       -4.9        not read        +4.1 (flow)
skew 15, hold margin 5     -32.5      -31.7        +0.8       +0.4        not read        +5.7 (flow)
skew 15, hold margin 10    -30.8      -32.2        +3.0       +4.1        not read        +2.5 (flow)
=========================  =========  ===========  =========  ==========  ==============  ===========

The last was taken: with the tighter skew the port registers stand nearer the mean
arrival that the budgets count from. Its registers to registers have +4.4 ps at SS. Two
ports cannot meet their budget with this RTL. ``res_ready`` reaches the result port's
``send``, and through it the fold controller and every bit of the output stage, and
``spill_ready`` reaches the fold controller's spill count, through 6 to 9 gates, where
the specification allows the output stage's enable alone. The sign-off run::

   fail setup/func/SS: -0.031755 ns (at least 0), spill_ready to g_chain[0].u_fold.spill_count[1]$_SDFF_PP0_/D; 204 of 13646 endpoints miss, by 3.907 ns in all [open: ...]
   SIGNOFF OPEN tile (not signed off): 26 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup is +18.6 ps at TT and +44.2 ps at FF, hold +1.8 ps at FF, mutants 29 of 30 and 20
of 20, coverage 99.6% and 99.5%, static drop 0.22%, die 7,576 um2 (70.1 x 108.0 um),
clock latency 205.0 to 230.1 ps and skew 25.0 ps at SS (``make clock-tree``). The record
in ``runs/signoff.csv`` was renewed. Two of the 512 bus registers were placed 29 um below
the band of the bus pins, which the floorplan check now lists as an open miss.

The engine
----------

Every placement of the new engine netlist or the new tile views went wrong in the same
place. The controllers of banks 4 and 5 took the band under tile 5's centre, where bank
5's SRAM stood, and straddled it, and the global route overflowed over that SRAM's column
and the band above it (8,586 to 18,575 tracks). Trials judged at global route, with the
new tile unless stated (overflow in tracks, setup in ps at SS before repair):

=========================================================  ============  ==========
trial                                                      overflow      setup
=========================================================  ============  ==========
run 20's netlist and tile, with the clock-path limit       962           -78.3
new netlist, run 20's tile                                 8,805         -193.3
run 20's netlist, new tile                                 13,889        -315.4
new netlist and tile, without the clock-path limit         15,778        -283.7
new netlist and tile                                       18,462        -171.9
bank 5's pins back on its west edge                        17,528        -121.3
placer seeds 1 to 5                                        9,422-18,158  -90 to -326
net weights for timing capped at 2, or 3% of nets weighted 14,059-18,575 -184 to -219
placement by wire length alone                             1,794         -125.4
the same, then timing-driven from there                    8,586         -156.1
every bank SRAM 15 um outward                              11,303        -81.8
banks 2 and 5 20 um outward, pins towards the middle       1,693         -75.8
=========================================================  ============  ==========

Seeds 2 and 3, taken to the end, gave -23.1 and -22.3 ps of setup and gated clock trees
whose slew reached 254 ps. Placement by wire length alone ended at -97.7 ps. The
placer's routability mode and its option that keeps registers from spreading left the
placement as it was, and with a routability target of 0.8 it overflowed by 10,731
tracks. The last floorplan was taken (commit 4fea022): setup
-59.1 ps after the global-route repair, and in the final stage +9.0 ps setup and +10.0 ps
hold with no router violation. The clock buffers of ``u_psum1`` and ``u_psum2`` now
stand halfway to them, and ``u_psum1``'s clock pin reads 61.9 ps at SS (81.4 ps in run
20).

The engine's whole sign-off run (``--record``) read setup +11.0 ps at SS and hold
+9.8 ps at FF, every slack item passing; 16 of 16 bench runs (59 s together, with other
jobs on the machine), 15.53 products a cycle against 15.65 before the synchronizers lost
their reset; mutants 29 of 30 and 18 of 20 with the same survivors as before (6, 93 and
104); static drop 0.91%; DRC and LVS clean; die 137,632 um2 (780.6 x 176.3 um, the tile
being 0.4 um wider). The record in ``runs/signoff.csv`` was renewed::

   figures: bench_products_per_cycle=15.53 synth_cells=74584 die_area_um2=1.3763e+05 ... setup_slack_ns=0.011041 hold_slack_ns=0.009842 ...
   SIGNOFF OPEN engine (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` is open because the tile's run is open.

The project's own checks
------------------------

All were run on the layouts of this run::

   clock_tree: tile ss clk   all         6802 registers   205.0 to  230.1 ps, mean  212.1, skew  25.0 ps
   clock_tree: engine ss clk   all        79231 registers   404.8 to  461.8 ps, mean  421.9, skew  57.0 ps
   clock_slew: tile ss func clk    8276 pins: sinks up to  43.5 ps (...), tree up to  72.2 ps (clkbuf_leaf_58__06803_/A), least margin  -2.2 ps to  70.0
   clock_slew: engine ss func clk   30813 pins: sinks up to  61.9 ps (u_psum1.u_macro/clk), tree up to  70.9 ps (clock_sram_u_psum1_u_macro/Y), least margin  -0.9 ps to  70.0
   clock_slew: engine tt func clk   30813 pins: sinks up to  47.6 ps (u_psum1.u_macro/clk), tree up to  53.2 ps (...)
   0 of 10336 ports differ by more than 10.0 ps
   engine_compare: views func ss slack in ps: worst apb_pwrite hold -5.9 ps, 0 over 10.0 ps
   engine_compare: views func ff slack in ps: worst apb_pwrite hold -3.4 ps, 0 over 10.0 ps
   ir_share: engine VDD                       0.580% of 1.5%
   ir_share: engine VSS                       0.614% of 1.5%
   ir_share: u_tile7 VSS with the engine's    0.855% of 3.0%

Latency and skew meet their targets at every corner at both levels (TT and FF in the
README). Clock slew fails at SS on both levels, by 2.2 ps at four leaf buffers behind one
clock gate in the tile and by 0.9 ps at the output of ``u_psum1``'s own clock buffer in
the engine. The routed clock repair aims at register clock pins only, so it left both.
At TT and FF every pin is within the limit, and every clock pin within 60 ps at TT. The
floorplan check, the flow-results check, the Vt mix, equivalence of both routed
netlists, the scan shift through every chain and the four-state reset run passed, with
the tile's two bus registers below the band listed as open. A CI trial at commit
``7af2c1e`` passed in 55 minutes, beside the engine's sign-off run, and gave the same GDS
files (engine md5 ``a7fb9f6c``, tile ``5adda0fe``).

Not done
--------

The SRAMs of banks 2 and 5 were placed once, at 20 um, and no other distance or bank
was tried with it. Only the taken floorplan was timed past global route with the new
inputs, apart from seeds 2 and 3 and the placement by wire length. The tile's two failing
ports need an RTL change (a register on each, or a shorter path behind it), which was not
made. Neither level's clock tree was mended for the clock-path limit at SS. No release
run was made, and no hand-off set was built.
