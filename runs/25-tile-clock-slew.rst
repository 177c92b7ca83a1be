Run 25: the tile's clock-path slew at SS, and the engine laid out again on the new tile
=======================================================================================

The tile's clock tree read 72.2 ps at SS at the inputs of four leaf buffers of the
shadow-sum clock gate in ``g_chain[0].u_fold`` (``clkbuf_leaf_55`` to ``58`` of net
``_06803_``), against the constraints' clock-path limit of 70 ps, in both modes. The
sign-off command's electrical check does not apply that limit, so its run passed them;
``make clock-slew`` failed on them. All four hang on one net, ``clknet_2_3__f__06803_``,
which ``clkbuf_2_3__f__06803_`` (BUFx12f, LVT) drives to fifteen leaf buffers spread over
60 um of the tile's height.

Both levels were built on this machine with 15 cores at eight threads, after it had
first rebuilt run 24's tile GDS byte for byte from commit f7dba8c (md5 ``5adda0fe``).

The tile
--------

The tile's ECO now takes to SLVT the driver of every clock net with an input over 67 ps
at SS (commit 107e7c8), the same swap that the engine's ECO makes at 68 ps. It swapped
one cell, ``clkbuf_2_3__f__06803_``, which keeps its footprint, so nothing was routed
again. ``make clock-slew`` then read, at the worst pin of the tree (``clkbuf_leaf_58``'s
input) in both modes::

   clock_slew: tile ss func clk    8276 pins: sinks up to  43.5 ps (u_rbus.q[486]$_DFF_P_/CLK), tree up to  68.1 ps (clkbuf_leaf_58__06803_/A), least margin   1.9 ps to  70.0
   clock_slew: tile tt func clk    8276 pins: sinks up to  32.2 ps (...), tree up to  62.1 ps (...)
   clock_slew: tile ff func clk    8276 pins: sinks up to  27.1 ps (...), tree up to  61.3 ps (...)

and the same figures in mode ``shift``. Every clock pin is within 60 ps at TT (32.2 ps).
``make clock-tree`` read 204.7 to 230.1 ps and 25.3 ps of skew at SS (the earliest
register is now one of that gate's), 151.3 to 174.2 ps at TT and 120.5 to 142.6 ps at FF,
as before at TT and FF. The flow's final stage read setup -32.8 ps at SS (the two port
paths of run 24) and hold +2.6 ps at FF.

The tile's whole sign-off run, on the layout of commit 107e7c8 (GDS md5 ``9ef2b507``)::

   fail setup/func/SS: -0.030824 ns (at least 0), spill_ready to g_chain[0].u_fold.spill_count[1]$_SDFF_PP0_/D; 197 of 13646 endpoints miss, by 3.721 ns in all [open: ...]
   SIGNOFF OPEN tile (not signed off): 27 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``res_ready`` reads -30.2 ps and ``spill_ready`` -30.8 ps; setup is +18.9 ps at TT and
+44.8 ps at FF, hold +2.2 ps at FF; mutants 29 of 30 and 20 of 20, coverage 99.6% and
99.5%, static drop 0.22%. Electrical passed, as in run 24. The record check passed
against run 24's figures in ``runs/signoff.csv``. A second whole run on the same GDS,
with ``--record``, after the engine's, gave the same verdict and slacks (26 passed, the
record check then not applicable) and renewed the tile's figures there. The SLVT swap
moved the tile's early clock-tree arc at SS by 0.6 ps and a few of ``scan_en``'s setup
arcs at TT and FF; its LEF is unchanged.

The engine
----------

The engine's netlist is run 24's (74,584 cells), but the tile's new views moved its
placement: the global route overflowed by 2,083 tracks (1,693 in run 24) and read
-40.1 ps after its repair (-59.1). With run 24's ECO the final stage read -9.5 ps at SS,
on the paths from the bank controllers' ``selected`` registers to the chain feeders'
``record_address`` (25 gates, launched 74 ps after their capture). The engine's ECO was
lengthened, each step judged on that routed database, in scratch sessions first and then
in the flow (setup at SS, ps):

===============================================================  ==========  ==========
ECO                                                              flow        scratch
===============================================================  ==========  ==========
run 24's: three repair rounds, clock drivers, one launch round   -9.5
three launch rounds                                              -9.2
four more repair rounds, kept for any gain                                   -2.3
the same, then launch rounds                                                 -1.0
the same, then capture-register swaps (192)                                  +3.6
six repair rounds for any gain, three launch rounds, capture     -1.3
the same, then six more launch rounds and four repair rounds                 +6.4
six repair rounds, ten launch rounds, capture, four repair       +3.8
===============================================================  ==========  ==========

The last was taken (commits 8797bb0 and cf8c564): six repair rounds kept for any gain,
up to ten rounds of launch-register swaps (49 registers; each round takes only the worst
path to each endpoint), SLVT for the capture registers of paths under the 15 ps margin
where hold to and from them stays above 10 ps (179), and four more repair rounds.
``make clock-slew`` then failed at SS on four pins: the clock buffers of ``u_psum1`` and
``u_psum2`` at their outputs (71.2 and 70.8 ps), and two inputs on branch 2 of the tree
(``clkbuf_3_4__f_clock_branch_2`` and ``clkbuf_3_3__f_clock_branch_2``, 71.0 and 70.8 ps).
A last ECO step swaps clock drivers again by inputs and by their own outputs, at 67 ps
(commit cbfb9c0); it took the two SRAM clock buffers to SLVT (``u_psum1``'s clock pin
56.9 ps at SS). The branch-2 pins hang on ``clkbuf_2_0__f_clock_branch_2``, which the
first swap had already made SLVT, so only a larger cell can mend them. In a scratch
session, a BUFx12f there read 61.9 ps at both pins and setup -6.7 ps, and a BUFx10 65.7 ps
and -1.3 ps, which four repair rounds did not raise, since the buffer makes branch 2's
capture registers earlier. The BUFx10, made in the flow's ECO before the register swaps
so that they and the second repair work on the new arrivals (placed and routed again in
an incremental session), read -15.0 ps after it and -0.8 ps at the end. None was taken;
the two pins are listed as open.

Final stage: setup +3.8 ps at SS, hold +6.7 ps at FF, no router violation, GDS md5
``0e831a3d``.

The engine's whole sign-off run (``--record``) on the layout of commit cbfb9c0::

   figures: bench_products_per_cycle=15.53 synth_cells=74584 die_area_um2=1.3763e+05 ... setup_slack_ns=0.008112 hold_slack_ns=0.006297 ...
   SIGNOFF OPEN engine (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +8.1 ps at SS, +104.6 ps at TT and +160.4 ps at FF, hold +6.3 ps at FF; 16 of 16
bench runs (38.7 s together), mutants 29 of 30 and 18 of 20 with the same survivors (6,
93 and 104), coverage 99.5% and 99.3%, static drop 0.91%, DRC and LVS clean, electrical
passed. ``levels`` is open because the tile's run is open. The record in
``runs/signoff.csv`` was renewed for the engine.

The project's own checks
------------------------

Run on the layouts of this run::

   clock_slew: engine ss func clk   30611 pins: sinks up to  56.9 ps (u_psum1.u_macro/clk), tree up to  71.0 ps (clkbuf_3_4__f_clock_branch_2/A), least margin  -1.0 ps to  70.0
   clock_slew: FAIL engine ss func: clkbuf_3_4__f_clock_branch_2/A (BUFx6f_ASAP7_75t_L, tree, clk) at 70.98 ps, over the clock-path limit of 70.0 ps
   clock_slew: FAIL engine ss func: clkbuf_3_3__f_clock_branch_2/A (BUFx6f_ASAP7_75t_L, tree, clk) at 70.79 ps, over the clock-path limit of 70.0 ps
   clock_slew: engine tt func 25356 clock pins up to 45.9 ps (u_psum1.u_macro/clk, macro) against 60.0 ps
   clock_tree: engine ss clk   all        79231 registers   416.7 to  462.6 ps, mean  433.3, skew  45.9 ps
   vt_mix: tile: 61615 cells (LVT 54529, SLVT 7086, RVT 0), 0 macros, SLVT 11.5% (limit 25%)
   vt_mix: engine: 326627 cells (LVT 303849, SLVT 22774, RVT 4), 22 macros, SLVT 7.0% (limit 25%)
   0 of 10336 ports differ by more than 10.0 ps
   engine_compare: views func ss slack in ps: worst apb_pwrite hold -5.8 ps, 0 over 10.0 ps
   engine_compare: views func ff slack in ps: worst apb_pwrite hold -3.3 ps, 0 over 10.0 ps
   ir_share: engine VDD                       0.600% of 1.5%
   ir_share: engine VSS                       0.641% of 1.5%
   ir_share: u_tile7 VSS with the engine's    0.855% of 3.0%

The engine's tree reads 62.9 ps at TT and 60.3 ps at FF at its worst pin, and 313.8 to
348.2 ps (34.5 ps skew) at TT and 255.2 to 285.2 ps (30.0 ps) at FF. Flat timing of the
engine with its tiles puts every tile port within 2.0 ps of the views at SS and 2.7 ps at
FF. The CI trial at commit 8a5a04a (``make ci`` on a clean clone with an empty HOME)
passed in 50 minutes beside the engine's sign-off run and rebuilt both GDS files byte for
byte (tile ``9ef2b507``, engine ``0e831a3d``); its floorplan, flow-results, routed
equivalence, scan-shift and four-state reset checks passed, with the two bus registers
open as listed.

Not done
--------

The engine's branch-2 buffer was tried at two sizes in scratch sessions, and at one in
the ECO from a copy of the routed database; the scripts of that trial were not kept. The
engine's hold at FF is under the flow's 10 ps margin (+6.7 ps in the flow), as the first
repair left it. No release run was made, and no hand-off set was built.
