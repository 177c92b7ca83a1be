Run 20: partial-sum SRAMs 1 and 2 at the die's ends, bank 5's pins towards its controller
==========================================================================================

Run 19 left 4,107 tracks of global-route overflow at the engine, over the columns of
``u_bank2``, ``u_psum1`` and ``u_bank5`` and in the band above them. This run traces what
makes those columns different from the others, moves two partial-sum SRAMs out of the
row under the tiles and turns one bank SRAM, and judges each idea at global route over
several placements. The netlists and the tile are those of release 1.0 (the tile's GDS is
run 19's byte for byte); only the engine's floorplan changed (commit 6cc744f).

What the columns carry
----------------------

Nets whose pins lie on both sides of a column below the tile row, counted on run 19's
global-route DEF: ``u_bank2`` 641, ``u_psum1`` 742, ``u_bank3`` 639, ``u_psum2`` 681,
``u_bank5`` 766. The columns that overflow do not carry more nets than ``u_bank3`` and
``u_psum2``, which hardly overflow. By source and destination (traced through buffers
to the nearest named register, port or macro), the largest groups across ``u_bank5``
were the A-queue words to the chain feeders (88), the R words to the bank controllers
(61), the deal words (about 55), AR addresses (about 65), the tiles' results to the C
collector (36) and scan outputs (about 50); the other columns have the same groups.

What differs is where the overflow sits. Along x it peaks every 2.7 um over the SRAMs,
at the M5 straps, whose stacks to M8 block M6, and it is densest at the SRAMs' pin
edges. Each SRAM's signal pins were traced through buffers to the first logic cell, in
run 19's placement:

===================  ======  ==========  ===========================  ================
SRAM                 orient  pins        its logic, x p10/50/90 (um)  wires across it
===================  ======  ==========  ===========================  ================
``u_bank2``          MY      east edge   225 / 256 / 279              135 of 226
``u_psum1``          MY      east edge   309 / 312 / 315              13 of 244
``u_bank5``          R0      west edge   497 / 499 / 540              69 of 219
``u_psum0``          MY      east edge   127 / 129 / 131              238 of 238
``u_psum3``          R0      west edge   642 / 645 / 649              238 of 238
===================  ======  ==========  ===========================  ================

An SRAM whose logic stands on its far side sends every such wire over itself on M6, the
only east-west layer there. At ``u_psum0`` and ``u_psum3`` nothing else crosses, so
those columns stay clear; under the middle the same wires come on top of the traffic
between the middle units and the chain feeders. The chain feeders of the east half
stood at x 484 to 546 in run 19, across ``u_bank5``'s column, and the partial-sum SRAMs
1 and 2 stand in the middle part of the row that the middle units and the west and east
feeders share.

The placement is not a stable function of the floorplan: a small change moves whole
units by tens of microns. Each floorplan below was therefore placed three times, with
the placer's seed at 1 (the flow's), 2 and 3, from the same scan database, and judged at
global route. The seeds were a trial setting only; the flow keeps the placer's default.

Floorplans tried
----------------

Global-route overflow in tracks before repair, and the worst setup slack at SS after
the tree stage's repair and after the global-route stage's repair (ps):

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow (seed 1 / 2 / 3)
     - after the tree (seed 1)
     - global route, repaired (seed 1)
   * - run 19
     - 4,107 / 5,061 / 6,349
     - +6.0
     - -32.5
   * - A: ``u_psum1`` at the west end of the die, ``u_psum2`` at the east end, beside the
       tile row, pins facing it
     - 2,235 / 1,517 / 1,760
     - -42.5
     - -36.2
   * - B: A, and ``u_bank5`` with its pins on the east edge (MY)
     - 1,261 / 1,313 / 1,206
     - -31.3
     - -30.4
   * - A with all four partial-sum SRAMs at the ends
     - 4,339
     - +4.4
     - -22.0
   * - A, and ``u_bank2`` and ``u_bank5`` turned
     - 3,153
     - -23.7
     - -51.1
   * - run 19 with ``u_bank2`` and ``u_bank5`` turned
     - 8,151
     - +4.1
     - -27.1
   * - ``u_psum1`` and ``u_psum2`` in the SRAM-free gaps between banks 1 and 2 and
       banks 5 and 6
     - 8,723
     - +6.7
     - -110.5
   * - ``u_psum0`` and ``u_psum3`` at the ends, ``u_psum1`` and ``u_psum2`` in their
       places, ``u_bank5`` turned
     - 2,135
     - +10.8
     - -30.7
   * - A, with the nets on the SRAMs' pins weighted 10 times in placement
     - 2,904
     - +12.3
     - -23.0

Floorplan B, run at 8 threads as the flow runs it, is run 20. In it every SRAM's logic
stands on its pin side except banks 1 and 2, whose logic is split between both sides
(133 and 131 wires west, 90 and 95 east), and ``u_bank5``'s column carries 68 tracks of
overflow where it carried 1,495.

Also tried and dropped, on run 19's floorplan:

* The scan chains stitched after the final global placement instead of after the first,
  untimed one, so that the chain wires could not hold the flops where the first placement
  put them (78 chain wires alone joined flops of bank controllers 0 and 2 in run 19):
  8,101 tracks and -131.4 ps at global route. The tile's GDS stayed the same byte for
  byte, since the tile keeps its chains stitched in the scan stage.
* The nets on the SRAMs' pins weighted 4 times in placement: the bank controllers'
  medians moved by up to 100 um, but not towards their SRAMs as a group (bank 0's from
  165 to 198 um, further from its SRAM at 98 to 114 um). Not routed.

What is left
------------

.. image:: ../doc/engine_congestion_run20.png

The engine from the die edge to y 90 um in run 20, each gcell edge over its adjusted
capacity marked, drawn by ``flow/engine/congestion_picture.tcl`` from the run's
``global_route.def`` and ``congestion.rpt``.

::

   flow: global_route_overflow        1261 tracks on 996 gcell edges
   flow: overflow_u_bank2             x  259.20  over the SRAM    58  band above   183
   flow: overflow_u_bank3             x  339.98  over the SRAM    14  band above    18
   flow: overflow_u_aq1               x  390.96  over the SRAM     0  band above     8
   flow: overflow_u_bank4             x  420.77  over the SRAM    24  band above     7
   flow: overflow_u_bank5             x  501.55  over the SRAM    32  band above    36

The rest lies in the upper half of the band, within 20 um of the tile row, at x 240 to
320 and 460 to 540: 1,127 of the 1,242 tracks that the congestion report lists lie
above y 40 um. The nets through the
overflowing gcells at x 460 to 500 there are, by source and destination, the tiles'
results to the C collector (51), the bank controllers' (80), the tiles' spill words to
the spill queues (55) and the replay words from the partial-sum SRAMs to the tiles (45):
with ``u_psum1`` and ``u_psum2`` at the ends, the spill and replay words of tiles 2 to
5 run along the band to them. The router's own measure puts the tightest gcells at 106%
of what detailed routing can fill (113% in run 19), and 0.1% of the die above 100%
(0.5%).

The replay words now have the longest way in the engine: from ``u_psum1`` at x 52 to
69 um to tile 3 at x 314 to 383 um. Tile 3's replay inputs were the worst endpoints in
the middle rounds of the global-route stage's repair (-81.1 ps); the ECO and the
extracted wires closed them (see the results).

Results
-------

``make flow-engine FLOW_THREADS=8`` at commit 6cc744f, with synthesis and the tile as in
release 1.0.

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - run 19
     - run 20
   * - after the tree, repaired (SS)
     - +6.0 ps
     - -31.3 ps
   * - global-route overflow
     - 4,107 tracks
     - 1,261 tracks
   * - global route, repaired (SS)
     - -32.5 ps
     - -30.4 ps
   * - global route, repaired, hold (FF)
     - +10.0 ps
     - +9.9 ps
   * - routed, before the ECO (SS)
     - -46.9 ps
     - -14.0 ps
   * - final, setup (SS)
     - +19.0 ps
     - +16.9 ps
   * - final, hold (FF)
     - +10.0 ps
     - +19.0 ps
   * - router violations
     - 0
     - 0

::

   flow: eco_repair                   added 6499, removed 0, resized 1207, swapped 152, moved 479
   flow: clock_drivers_swapped        6
   flow: launch_registers_swapped     0
   flow: final_setup_wns_ss           16.9
   flow: final_hold_wns_ff            19.0

The floorplan check now holds the partial-sum SRAMs that the setup names at the die's
ends west or east of the tile row (``flow/engine/checks.tcl``). It passes on run 20's
placement and, with the new setup, fails on run 19's::

   check: FAIL  sram_row                 8 banks, 4 psums, 2 queues {psum 1 not west of the tile row} {psum 2 not east of the tile row}

Sign-off
--------

The engine's whole run (``signoff run signoff/engine.toml -j 8 --out
build/signoff/engine --record``, after the prerequisites of ``make signoff`` at the
engine) took 70 minutes and renewed the engine's figures in ``runs/signoff.csv``; the
sign-off command does not take ``--record`` together with the release bars::

   PASS  ir           2 of 2 items passed, 1293 s
   PASS  mutants      2 of 2 items passed, 3273 s
   PASS  drc          3 of 3 items passed, 3818 s
   PASS  sdc          21 of 21 items passed, 4196 s
   figures: bench_products_per_cycle=15.65 synth_cells=74358 die_area_um2=1.3683e+05 core_area_um2=1.3477e+05 cell_area_um2=18788 wire_length_um=1.1709e+06 power_mw=278.18 period_ns=0.709 setup_slack_ns=0.017283 hold_slack_ns=0.009792 timed_endpoints=1.1468e+05 exceptions=15 excepted_endpoints=1548 max_delays_ns=0.709
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slack check's worst paths::

   setup/func/SS | 0.017283 ns (at least 0), u_psum2.u_macro/rd_out[39] to u_tile4/replay_data[39]
   hold/func/FF | 0.009792 ns (at least 0), u_feeder.gen_bank[5].u_bank_ctrl.gen_tag[8].address[20]$_DFF_P_/QN to u_feeder.gen_bank[5].u_bank_ctrl.gen_tag[6].address[20...

Setup is +17.3 ps at SS (run 19: +20.4 ps) and hold +9.8 ps at FF (+9.2 ps). The worst
setup path is now the replay word from ``u_psum2`` at the east end to tile 4, the cost
of the move. The IR check read 0.91% (VDD) and 0.88% (VSS) at ``u_aq1``, as in run 19;
the mutant check left the same survivors (6, 93 and 104).

The tile's layout is run 19's, whose whole run under the release bars ended in
SIGNOFF PASS (28 checks); it was not run again.

The project's own checks (``make flat-timing engine-view-timing ir-share clock-slew``,
beside the sign-off run) passed::

   0 of 10336 ports differ by more than 10.0 ps
   engine_compare: views func ss slack in ps: worst apb_pwrite hold -5.2 ps, 0 over 10.0 ps
   engine_compare: views func ff slack in ps: worst apb_pwrite hold -2.7 ps, 0 over 10.0 ps
   ir_share: engine VDD                       0.575% of 1.5%
   ir_share: u_tile7 VDD with the engine's    0.749% of 3.0%
   clock_slew: engine tt clk    30411 pins  clock pins up to   48.0 ps (u_feeder.u_records.u_gather_gate.u_icg/CLK) ...

The clock-pin slew at TT rose from 37.4 ps to 48.0 ps (limit 60 ps), and the slow
corner's tree slew is highest at the clock driver of ``u_psum1`` at the west end
(70.3 ps, limit 320 ps). The clock at SS spans 382.7 to 431.1 ps of latency with 48.4 ps
of skew (run 19: 385.2 to 425.0 ps, 39.9 ps).

What was not run
----------------

* The floorplans other than B were judged at global route only.
* The overflow is not zero: 1,261 tracks against the 25% adjusted capacity, every such
  gcell edge with free tracks. Each placement-density setting tried on floorplan B made
  it worse (0.55: 16,808 tracks; 0.80: 4,400), as did turning bank 2's SRAM as well
  (3,153) or banks 1 and 2 (4,128).
