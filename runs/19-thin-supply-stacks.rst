Run 19: thinner supply stacks, and where the bank controllers stand
===================================================================

Run 17 showed that the stacks from the M5 straps to the M8 straps block a fifth of M6
over the SRAM columns, and that the SRAMs need those stacks for their supply. Each
stack was a full via array under a 0.544 um M8 strap: its M6 pad was 0.12 x 0.522 um
and crossed eight M6 tracks, at every M5 strap, under both straps of each 5.4 um pair.
The grid now builds those stacks with fewer rows of cuts (``add_pdn_connect -max_rows``
in ``flow/lib/pdn.tcl``, set in ``flow/engine/setup.tcl``), and they stand where they
did. The netlists are those of release 1.0, and the tile's GDS is the release's byte for
byte.

With one row everywhere (commit c12038c) the M6 pad is 0.054 um tall, one track. The
global route fell to 4,797 tracks, but the sign-off command's IR check, run alone on
that layout with the tile's release run in place (``--only power,ir``), failed at the
A queue::

   FAIL  ir           0 of 2 items passed, 1134 s
           fail drop/VDD: 1.6326 % (at most 1.5), 11.4 mV at u_feeder.u_aq1.u_macro (399.32, 11.904)
           fail drop/VSS: 1.5893 % (at most 1.5), 11.1 mV at u_feeder.u_aq1.u_macro (399.32, 11.52)

Release 1.0 reads 0.63% there. The stacks over an SRAM carry its whole supply from its
M5 straps up to M8, so the SRAMs' own grid now adds the stacks over each SRAM with three
rows of cuts (pad 0.21 um, four tracks), and the rest of the die keeps one row (commit
8b81b33): 656 stacks of three rows and 4,328 of one a net, where run 16 had 4,964 full
arrays.

Global route
------------

.. list-table::
   :header-rows: 1

   * - column
     - run 16 (over the SRAM / band above)
     - one row (over the SRAM / band above)
     - run 19 (over the SRAM / band above)
   * - ``u_bank2``
     - 820 / 1,424
     - 616 / 1,019
     - 634 / 841
   * - ``u_psum1``
     - 718 / 939
     - 221 / 501
     - 354 / 458
   * - ``u_bank3``
     - 82 / 9
     - 4 / 0
     - 0 / 0
   * - ``u_bank4``
     - 214 / 59
     - 43 / 31
     - 18 / 3
   * - ``u_psum2``
     - 357 / 211
     - 80 / 85
     - 59 / 63
   * - ``u_bank5``
     - 949 / 1,362
     - 858 / 855
     - 717 / 778
   * - all, before repair
     - 7,584
     - 4,797
     - 4,107
   * - by layer, the router's final table
     - M6 4,556, M4 1,981, M2 1,183
     - M6 2,858, M4 1,512, M2 616
     - M6 2,687, M4 1,101, M2 544

.. image:: ../doc/engine_congestion_run19.png

The engine from the die edge to y 90 um in run 19, each gcell edge over its adjusted
capacity marked, drawn by ``flow/engine/congestion_picture.tcl`` from the run's
``global_route.def`` and ``congestion.rpt``.

The overflow is counted against the capacity left after the flow's 25% adjustment on
every layer. In run 16 the router needed 32 rounds of rerouting before no gcell edge
carried more wires than it has tracks, with the one-row grid 6, and in run 19 25 (20
edges were short of tracks from the 9th round to the 24th). Every one of the 3,248 edges
that remain over the adjusted capacity in run 19 still has free tracks, and the router
stops there. The two layouts with thinner stacks differ in placement as much as in the
grid (after the tree, -323.8 against -117.3 ps before repair), so the overflow figures
between them say little about the three rows over the SRAMs.

Where the bank controllers stand
--------------------------------

What is left lies over ``u_bank2``, ``u_psum1`` and ``u_bank5`` and in the band above
them. The placement of release 1.0 shows why. The middle four SRAMs face the middle (the
western ones mirrored, with their pins on the east edge), but their controllers stand
far from those pins, on the other side of their own column or beyond the next one. Cell
x at the 10th, 50th and 90th percentiles (release 1.0, placement):

==================  ==================  ===================  =======================
bank controller     cells x (um)        its SRAM x (um)      pins
==================  ==================  ===================  =======================
0                   134 / 164 / 174     97.6 to 114.4        east edge
1                   201 / 217 / 233     178.4 to 195.1       east edge
2                   132 / 148 / 201     259.2 to 275.9       east edge
3                   229 / 247 / 306     340.0 to 356.7       east edge
4                   549 / 596 / 612     420.8 to 437.5       west edge
5                   554 / 569 / 580     501.6 to 518.3       west edge
6                   494 / 527 / 544     582.3 to 599.1       west edge
7                   607 / 618 / 642     663.1 to 679.8       west edge
==================  ==================  ===================  =======================

Run 19's placement puts the controllers within 4 um of the same medians (164, 218, 149,
248, 594, 568, 526 and 617 um). About 140 address, data and control wires join each
controller to its SRAM. Those of
banks 2 and 3 cross ``u_bank2`` and ``u_psum1``, and those of banks 4 and 5 cross
``u_psum2`` and ``u_bank5``. The controllers are pushed out because the chain feeders
of the tiles on each side sit next to the middle, where the A-queue words and the read
arbitration of the A ingress hold them (in release 1.0, chains 0 to 5 at median x 224
to 228, chains 6 and 7 at 329 to 334 and chains 8 to 15 at 484 to 546), and the middle
units fill the rest. The placer keeps the chain feeders near the ingress for timing and
gives the controllers what room is left.

Tried and dropped
-----------------

Each was judged at global route on the one-row grid (4,797 tracks, -22.2 ps after repair).

* The cells of each bank controller in a placement region around its own SRAM (the
  SRAM's column and 25 um on either side, from the core's edge up to the tile row). The
  placer kept every other cell out of the regions, the chain feeders went to the empty
  ends of the die (median x 50 and 735), and the tree stage's repair ended at -768 ps.
* The controllers of banks 2 to 5 moved as a whole to the pin side of their SRAMs (by
  117, 94, -159 and -72 um) and held there while the other cells were placed, then
  freed for legalization. The tree stage's repair ended at -25.2 ps, and the first
  rounds of global routing left 187,499 tracks over on 124,797 edges, 52,773 of them
  short of tracks, worst at the south-west corner of ``u_tile3``. It was stopped there.
* A core 1.35 um taller than the utilization gives, so that the band takes the room that
  the outline goal leaves (die 137,882 um2): 4,902 tracks, with the same columns over.
* A smaller adjustment on every layer. At 0.20 the overflow was 517 tracks, at 0.15 328
  and at 0.10 8, while the router's own measure of the tightest gcells rose from 112% to
  120% of what detailed routing can fill, and the share of the die above 100% from 0.6%
  to 2.2%. This moves the reserve, not the wires, and was not taken.
* Routability-driven global placement, which the placer already runs: the same
  placement.

The overflow that is left comes from where the placer puts the bank controllers and the
chain feeders, which it decides for timing. Holding them in place costs more timing than
the engine has to spare at 709 ps, in both ways tried here.

Results
-------

``make flow-engine FLOW_THREADS=8`` at commit 8b81b33, with synthesis and the tile as in
release 1.0.

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - run 16
     - one row (c12038c)
     - run 19
   * - after the tree, repaired (SS)
     - +4.9 ps
     - +0.8 ps
     - +6.0 ps
   * - global route, repaired (SS)
     - -24.6 ps
     - -22.2 ps
     - -32.5 ps
   * - routed, before the ECO (SS)
     - +3.7 ps
     - -7.5 ps
     - -46.9 ps
   * - final, setup (SS)
     - +16.2 ps
     - +10.1 ps
     - +19.0 ps
   * - final, hold (FF)
     - +10.1 ps
     - +10.2 ps
     - +10.0 ps
   * - clock at SS, latency and skew
     - 396.7 to 432.5 ps, 35.8 ps
     - not read
     - 385.2 to 425.0 ps, 39.9 ps
   * - router violations
     - 0
     - 0
     - 0

::

   flow: eco_repair                   added 4842, removed 0, resized 1258, swapped 237, moved 732
   flow: clock_drivers_swapped        2
   flow: launch_registers_swapped     0
   flow: final_setup_wns_ss           19.0
   flow: final_hold_wns_ff            10.0

Sign-off
--------

The tile's whole run came from ``make release THREADS=8`` in a checkout of commit
8b81b33 whose ``build/`` held the layouts above. It ended in SIGNOFF PASS under the
release bars with the tile's figures of release 1.0, since the tile is the same::

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The engine's whole run was made with ``--record``, to renew its figures in
``runs/signoff.csv``, and so without the release bars, which the sign-off command does
not take together with ``--record``. It took 88 minutes, most of it in the constraint
audit and the DRC deck::

   PASS  ir           2 of 2 items passed, 2459 s
   PASS  mutants      2 of 2 items passed, 4768 s
   PASS  sdc          21 of 21 items passed, 4899 s
   PASS  drc          3 of 3 items passed, 5231 s
   figures: bench_products_per_cycle=15.65 synth_cells=74358 die_area_um2=1.3683e+05 core_area_um2=1.3477e+05 cell_area_um2=18673 wire_length_um=1.1911e+06 power_mw=279.12 period_ns=0.709 setup_slack_ns=0.020355 hold_slack_ns=0.00922 timed_endpoints=1.1468e+05 exceptions=15 excepted_endpoints=1548 max_delays_ns=0.709
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +20.4 ps at SS (release 1.0: +19.4 ps) and hold +9.2 ps at FF (+9.1 ps). The
figures differ from release 1.0's record by less than 1%, and the slacks by about 1 ps.
The mutant check left the same survivors (6, 93 and 104), and the engine's bench runs
took 46 s together against the 40 s that the command asks for.

The project's own checks (``make flat-timing engine-view-timing ir-share clock-slew``)
passed on these layouts::

   0 of 10336 ports differ by more than 10.0 ps
   engine_compare: views func ss slack in ps: worst apb_pwrite hold -5.3 ps, 0 over 10.0 ps
   engine_compare: views func ff slack in ps: worst apb_pwrite hold -2.7 ps, 0 over 10.0 ps
   ir_share: engine VDD                       0.648% of 1.5%
   ir_share: u_tile7 VDD with the engine's    0.749% of 3.0%
   clock_slew: engine tt clk    31317 pins  clock pins up to   37.4 ps (u_feeder.u_ingress.gen_next[36].segment[0]$_DFF_P_/CLK) ...

The sign-off IR check reads 0.91% (VDD) and 0.88% (VSS) at the engine, against 0.63%
in release 1.0, from the thinner stacks. ``make ir-share``, which feeds each level from
its own feed points, reads 0.648% at the engine against 0.460%.

A CI trial at commit 03cdc04 (``.ci/run`` on a clean clone with an empty HOME, beside
the engine's sign-off run) passed in 2,215 s. Its build gave the same engine and tile
GDS files as the layouts signed off here, byte for byte.

What was not run
----------------

* No release run from a clean checkout was made on run 19, and ``make handoff`` was not
  run, so the integration notes still describe release 1.0.
* The IR check of the one-row grid was made with the tile's release run in place. A
  second ``--only power,ir`` run on run 19 found no tile run in its folder, counted the
  tiles at the power of their Liberty view (126.4 mW in all) and read 0.91%; the
  engine's whole run, with the tiles at 19.09 mW each, read the same worst drop.
