Run 16: both levels laid out on the RTL of the review fixes
===========================================================

The RTL changed after freeze for three findings: the dealer's row window (A1), the
snapshot registers that change only under the SNAPSHOT handshake (A4), and the tile
without ``res_chain``, which the engine never read. Synthesis gives 24,274 cells a tile
and 74,358 of the engine's own (runs 09 to 11: 24,290 and 73,677), and both netlists
were proved equal to their RTL. Both levels were laid out again at commit ``68c236f``.

Engine scripts on the new netlist
---------------------------------

Run 14's scripts (middle ports, band density caps, delayed feeder clocks) had been
judged on the netlist of run 11. On the new netlist they did not hold, and neither did
either half of them. Each row is one layout from the same netlist; the slacks are SS.

.. list-table::
   :header-rows: 1

   * - engine scripts
     - after the tree, repaired
     - global-route overflow
     - global route, repaired
     - final
   * - run 14's
     - -117.6
     - 14,000
     - -297.6
     - not routed on
   * - run 14's without the band caps
     - +1.7
     - 12,424
     - -70.9
     - stopped
   * - run 14's without the middle ports
     - +3.1
     - 9,392
     - -94.3 (before repair)
     - stopped
   * - run 11's
     - +4.9
     - 7,584
     - -24.6
     - +8.8 (ECO +10.7)

The worst endpoints of the first row were the tag clock-gate enables of bank 4, which
the middle ports' crowd had pushed away from their SRAM. Run 11's scripts were taken
back (commit ``5e329ba``), and run 14's record stands for what its changes did on the
older netlist. The engine's layout moves far with small netlist changes, which also
showed on a trial of the size review's removal of constant registers (branch, not
taken): with run 11's scripts it read -23.8 ps after the tree and -229.6 ps at global
route after repair, 6,934 tracks of overflow, while its tile closed at +25.4 ps.

ECO margin
----------

The final stage's filler and decap cells take about 2 ps at SS from the ECO's figure,
and a rebuild moves the engine by several picoseconds. The engine's ECO file now runs
the repair on the routed database to a setup margin of 15 ps (the flow's is 10 ps), and
swaps launch registers of paths still under that margin to SLVT where hold allows.

::

   flow: eco_repair                   added 6772, removed 0, resized 1539, swapped 126, moved 827
   flow: eco_setup_wns_ss             16.4
   flow: final_setup_wns_ss           16.2
   flow: final_hold_wns_ff            10.1

No launch register needed a swap. With the flow's margin the same database gave +10.7
and +8.8 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - engine
   * - setup at SS, flow (final)
     - +28.9 ps
     - +16.2 ps
   * - hold at FF, flow (final)
     - +11.2 ps
     - +10.1 ps
   * - global-route overflow before repair
     - 81 tracks
     - 7,584 tracks
   * - router violations
     - 0
     - 0
   * - clock at SS, latency and skew
     - 173.9 to 194.3 ps, 20.5 ps
     - 396.7 to 432.5 ps, 35.8 ps
   * - clock at FF, latency and skew
     -
     - 242.2 to 268.1 ps, 26.0 ps

The tile's whole sign-off run on this layout ended in SIGNOFF PASS (27 checks, setup
+31.6 ps, hold +10.9 ps, die 7,510.3 um2 against the goal of 7,600, 32 minutes on a
loaded machine). Its mutant check left one survivor, 13, the replay-buffer shift of
``tb/README.rst``.

The engine's global route still overflows. Run 14 found the cause (the middle units
need more room than lies between ``u_psum1`` and ``u_psum2``, and their wiring takes the
tracks of the columns on either side), and no change tried here took it to zero.

Sign-off and own checks
-----------------------

The engine's first whole sign-off run on this layout (79 minutes, while a CI trial and
flat timing ran beside it) passed 24 checks, among them slack (setup +19.4 ps at SS,
hold +9.1 ps at FF), routing, drc, lvs, gatesim, rtl, ir and both outline goals (die
136,830 um2). It failed five::

   ERROR sdc          0 of 1 items passed, 4721 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   FAIL  levels       0 of 1 items passed, 0 s
           fail rajgir_tile: no run of its own has judged this GDS; see 'signoff help levels'

The same time-out ended exceptions, clocks and constrained, which share that session.
The tile's passing run had been made in another build folder of the same commit, on a
byte-identical GDS (md5 ``3a6d258d``); its report was placed under the engine's
``build/signoff/tile``, and the engine's whole run was started again alone on the
machine. That run passed lock, size, structure, placement, design, grid, crossings,
bench, coverage, equiv, parasitics, electrical, slack, corners, power, lvs, gatesim,
macros, ir, rtl, routing and mutants (survivors 6, 93 and 104). It ended in SIGNOFF FAIL,
25 checks passed (levels among them, power 278.1 mW), with sdc, exceptions, clocks and
constrained ended again by the 60-minute time-out of the constraint sessions. The engine
has no whole run ending in SIGNOFF PASS on this layout.

Own checks on this layout:

* ``make clock-slew``: at TT every clock pin is within 40.8 ps (engine) and 38.6 ps
  (tile), clock gates included.
* ``make flat-timing``: every tile port within 1.1 ps at SS and 0.9 ps at FF of the tile
  views, 0 of 10,336 over 10 ps.
* ``make engine-view-timing``: every timed engine port within 5.5 ps at SS
  (``apb_pwrite`` hold) and 2.9 ps at FF of the engine's flat timing.
* A CI trial on a clean clone with an empty HOME passed in 38.5 minutes at commit
  ``1d547a3``.

* ``make handoff`` wrote 15 files a level with their manifest (GDS, abstract, late and
  early Liberty at SS, TT and FF, netlists with and without supply pins, SPEF at each
  corner, SDC of each mode). The manifest names the checkout's commit, ``1d547a3``,
  whose flow inputs are those of ``68c236f``.

Not run on this layout: ``make ir-share`` and the release bars.
