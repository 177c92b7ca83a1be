Run 05: whole sign-off run of the tile passes
=============================================

The sign-off command ran whole, with --record, on the tile of run 04 (24,315 cells,
SLOTS = 20, seven scan chains), after the fixes listed in run 03. It took 14.6 minutes on
six jobs and ended::

   SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, goals, faults, record

   figures: synth_cells=24315 die_area_um2=7516.1 core_area_um2=7137.4
   cell_area_um2=5311.8 wire_length_um=2.4292e+05 power_mw=19.44 period_ns=0.709
   setup_slack_ns=0.037361 hold_slack_ns=0.009202 timed_endpoints=28623

Notes the run printed and that stay true of this result: the static IR check fed VDD and
VSS over the tile's own 20 pin shapes on M6 (ideal supplies at the pins), the DRC deck ran
on 36 of the die's 77 windows, and 41,165 markers in 11 rules that stock blocks also break
were not judged. Four mutants survived, each in the tile's control logic::

   survivor 13: bit 1 of a constant inverted in g_chain[0].u_fold.replay_fifo_col (write address)
   survivor 29: rtl/chain_input.sv:205: g_chain[0].u_input.map_valid stuck at 1
   survivor 92: rtl/chain_input.sv:83: g_chain[1].u_input.bypass stuck at 0
   survivor 93: rtl/result_port.sv:45: '!res_valid' stuck at 0, in u_result.load

They are within the bars (26 of 30 and 14 of 20 must be caught), but each is a weakness of
the tile bench and wants a better test. The run wrote runs/signoff.csv.

The project's own checks of the same layout: the floorplan check passed (aspect 0.650,
utilization, pin sides, bus offsets, chains of at most 972 flops), the Vt mix is 9.0%
SLVT, and the flow's clock figures are 176 to 213 ps of insertion with 37.4 ps of skew.
