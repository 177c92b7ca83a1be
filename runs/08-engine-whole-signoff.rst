Run 08: first whole sign-off run of the engine
==============================================

The sign-off command ran whole on the engine of run 04 (71,228 own cells, the tiles of
run 04 as views) in 85 minutes on eight jobs, with the collector listed under
``[[retimed]]`` since run 06. It ended::

   SIGNOFF FAIL engine (not signed off): 22 passed; failed: gatesim, drc, clocks,
   levels, record; open: mutants, slack, goals

   figures: synth_cells=71228 die_area_um2=1.3596e+05 cell_area_um2=17937
   wire_length_um=1.2037e+06 power_mw=278.2 period_ns=0.709
   setup_slack_ns=-0.003747 hold_slack_ns=0.006071 timed_endpoints=1.1203e+05

The rtl, structure and crossings checks that failed in run 06 now pass, as do equiv,
lvs, ir, electrical, routing, sdc, constrained and exceptions. The failures, with the
cause found for each:

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - check
     - report
     - cause and fix
   * - gatesim
     - ``%Error: chain_input.sv:323: Assertion failed in
       engine_tb.dut.u_u_tile0.g_chain[0].u_input.entry_select`` at time 0 in all 22
       runs (synthesized and final netlists, all starts)
     - The tiles run as RTL inside the engine's netlist, and their reset comes
       through two register stages, so from all ones their assertions judged state
       before any reset. The assertions are now armed by a simulation-only flag once
       reset has been seen low; synthesis and the RTL check are unchanged.
   * - drc
     - ``M6.W.2`` (1,091), ``M7.W.2`` (111) and ``V6.S.1-2-3`` (74,950) on 281 of 1,404
       windows
     - The grid stacked M5 to M8 and the tiles' M6 to M9 through pads as wide as the
       1.6 um M8 and M9 straps, above the deck's 0.64 um on M6 and M7, with via arrays
       at the default cut pitch. The M8 and M9 straps are now 0.544 um at a 5.4 um
       pitch (the same metal share), and the stacks have cut pitches of 0.078 um
       (V5 to V7) and 0.114 um (to M9).
   * - clocks
     - ``slew/func/TT: 63.614 ps (at most 60), u_spill1.mem_wdata[14]$_DFFE_PP_/CLK; 12
       of 24187 pins over``
     - The leaf that drives the partial-sum SRAM's clock pin, which is hung on the
       nearest register leaf after the tree is built. The tree now aims at 70 ps at
       the slow corner, and the routed clock repair holds it there.
   * - slack
     - ``setup/func/SS: -0.003747 ns``, ``piece_count[0]`` of chain 4 to
       ``u_bank2.u_macro/addr_in[5]``, one endpoint (listed as pending)
     - A bank address path that also carries hold buffers for the SRAM's input hold.
       The routed repair now takes every round that gains.
   * - goals
     - ``bench_products_per_cycle: 15.21 (at least 15.5)`` (listed as pending)
     - Fixed in the RTL by run 07 (15.65).
   * - mutants
     - 25 of 30 caught, survivors 3, 8, 10, 25 and 26 (listed as pending)
     - Better engine tests (run 09).
   * - levels
     - the tile's signed-off report predates RTL changes
     - The RTL had changed under the tile's report of run 05 while this run went on
       (run 07). The tile is signed off again in run 09.
   * - record
     - ``runs/signoff.csv has no row for engine``
     - The engine's first passing run is to be recorded with ``--record``.

The DRC deck runs on a draw of windows (281 of 1,404 here), so the counts above are
those of the draw, not of the die.
