Run 09: both levels from the frozen RTL, and the engine closed in the flow
==========================================================================

Both levels were laid out again from the RTL of run 07, with the grid and clock fixes
of run 08. The tile came out as in run 04 (+23.1 ps setup, +10.2 ps hold in the flow)
and its whole sign-off run passed. The engine first came out at -42.7 ps after the
routed repair, against -1.1 ps in run 04, and the runs below found the cause.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 14 16

   * - engine variant
     - overflow before repair
     - global route, repaired (WNS / TNS ps)
     - routed (WNS / TNS ps)
     - final (WNS ps)
     - decision
   * - A: RTL of run 07, new grid
     - 12,706
     - -74.3 / -3,079
     - -52.5 / -704
     - -42.7
     - cause sought
   * - B: A, tag upper bits selected a cycle early
     - 16,026
     - -297.9 / -19,974
     - not run
     - not run
     - dropped
   * - C: A, record address loaded by enable
     - 9,563
     - -61.0 / -6,170
     - -23.4 / -1,824
     - +9.2
     - kept
   * - D: C, placement density 0.60, routability-driven placement
     - 3,903
     - -50.2 / -15,228
     - not run
     - not run
     - dropped
   * - E: C, tree and routed clock repair aimed at 55 ps
     - 10,190
     - -93.9 / -30,897
     - -64.6 / -15,434
     - not run
     - dropped

In A the worst paths ran from a bank's resolve register (``selected``) through the tag
compare into a chain feeder: into the clock gate of the feeder's record address
(-42.7 ps), into ``read_request`` and into the feeder's state. A clock gate is clocked
about 150 ps ahead of the registers it feeds, so its enable has that much less time
than a register's input. B moved the 32-way selection of the tag's upper bits into the
compare cycle; the compare cycle then became the longest path and global routing
crowded further, so it was dropped. C loads the 35-bit record address through an
enable on ordinary registers, and the routed repair then closed the engine. D spread
the cells and cut the overflow to a third, but lost 30 ps at the tree and was dropped.
E aimed the clock tree at 55 ps to meet the typical-corner slew limit, and the extra
tree cells cost 20 to 30 ps of setup everywhere, so it was dropped.

The clock-pin slew limit of 60 ps at TT is then met in the final stage by swapping the
drivers of the clock nets whose pins pass 68 ps at SS to their SLVT twins, which have
the same footprint and need no new routing. That swapped 22 drivers and left the
timing as it was. Two clock gates (``u_row_gate`` of chains 0 and 2) hang on a long leaf
wire of branch 1 and stay at 63.4 ps; they are listed in signoff/pending.

Figures of the layouts that the sign-off runs judged (flow reports, SS for setup, FF
for hold):

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS (ps)
     - hold WNS (ps)
     - clock (SS)
     - router DRC
     - cells (synthesis)
   * - tile
     - +23.1
     - +10.2
     - 182 to 215 ps, skew 33.1 ps
     - 0
     - 24,290
   * - engine
     - +9.3
     - +9.5
     - 409 to 460 ps, skew 50.8 ps
     - 0
     - 73,677 own, 267,997 in all

The floorplan check passed on both (tile 65.4% utilization at 0.648:1, engine 63.6% at
4.43:1, chains of at most 972 and 1,075 flops).

Tile sign-off
-------------

The sign-off command ran whole on the tile of this run, with ``--record``, in 19 minutes
on six jobs, and again after the GDS was written without time stamps (the same layout)::

   SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, goals, faults, record

   figures: synth_cells=24290 die_area_um2=7516.1 cell_area_um2=5208.2
   wire_length_um=2.4735e+05 power_mw=19.749 period_ns=0.709
   setup_slack_ns=0.028008 hold_slack_ns=0.009743 timed_endpoints=28635

The mutant check caught 29 of 30 and every control mutant; the survivor writes entry 3
of a replay FIFO that no run fills (``g_chain[0].u_fold.replay_fifo_col``). The DRC deck
ran on 36 of the die's 77 windows.

Flat timing against the tile views
----------------------------------

``make flat-timing`` timed the engine of this run flat (the engine's SPEF and each
tile's with ``read_spef -path``) and against the tile views, at SS for setup and FF for
hold, a session each. Tile inputs agree within 1.4 ps. Every output reads optimistic in
the views, by 14 to 17 ps on average at SS (worst 21.4 ps, ``rbus_out``) and 8 to 12 ps
at FF, so 8,904 of 10,336 ports fail the 10 ps bar at SS and 1,051 at FF::

   group           ports     mean    worst  at
   res_sum           256    +16.7    +18.2  u_tile4/res_sum[17]
   rbus_out         4096    +16.0    +21.4  u_tile6/rbus_out[120]
   feed_data         384     -0.0     -0.3  u_tile6/feed_data[54]

The views' clock-to-output arcs are shorter than the derated flat paths, and in a tile
session of its own even shorter than the same paths without derates (295 ps against 307
and 322 ps for ``res_valid`` at SS), while their input checks agree. The cause is not
found. Flat, the worst port slack is +30.5 ps at SS (setup, ``u_tile0/res_qhigh[1]``)
and -2.5 ps at FF (hold, ``u_tile7/rbus_out[405]`` into the exit register, three bits
below zero). Both sessions leave out the reconvergence credit of the shared clock
trunk, because the timer's pin slack with it was wrong, so that hold figure is
pessimistic, but it has not been shown to pass.

Engine sign-off
---------------

The sign-off command ran whole on the engine of this run, with ``--record``, in 60
minutes on eight jobs::

   SIGNOFF FAIL engine (not signed off): 28 passed; failed: clocks; not applicable:
   frozen, antenna, rebuilt, faults, record
   fail pending/*: nothing fails under the pending row engine:clocks: remove the row

   figures: bench_products_per_cycle=15.65 synth_cells=73677 die_area_um2=1.3675e+05
   cell_area_um2=18814 wire_length_um=1.2267e+06 power_mw=283.27 period_ns=0.709
   setup_slack_ns=0.017214 hold_slack_ns=0.008903 timed_endpoints=1.1432e+05

Every other check passed, among them slack, gatesim (22 runs from all ones and random
starts on both netlists), drc (281 of 1,404 windows), lvs, ir, rtl, mutants, levels
against the tile's run and the throughput goal. The mutant check's control survivors
were 93, 99, 104 and 107 (see tb/README.rst). The only failure is the pending row for
clock-pin slew, which was written from the project's own script (63.4 ps at two clock
gates) while the sign-off command read every pin within 60 ps. The row was removed after
the run; no whole run has been made since, so SIGNOFF PASS is not yet shown.

Second whole engine run
-----------------------

The layouts were rebuilt from the same commit and came out byte for byte the same (the
GDS hashes of both levels match those of the first run). The sign-off command then ran
whole on the engine again, with ``--record`` and no pending row, in 67 minutes on eight
jobs::

   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   figures: bench_products_per_cycle=15.65 synth_cells=73677 die_area_um2=1.3675e+05
   cell_area_um2=18814 wire_length_um=1.2267e+06 power_mw=283.27 period_ns=0.709
   setup_slack_ns=0.017214 hold_slack_ns=0.008903 timed_endpoints=1.1432e+05

The clocks check passed with all 16 items. Both levels of run 09 thus end in SIGNOFF
PASS. Both runs timed the tiles by the views of this run. Run 10 found that those views
leave the derates out of their clock-to-output arcs, so this pass rests on optimistic
tile outputs; see there.
