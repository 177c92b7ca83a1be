Runs
====

Every run that decided something has a record beside this table. Slacks are in ps at the
slow corner (SS, 0.63 V, 100 C) with the 5% derates and 21 ps setup uncertainty of the
functional mode, read from the flow's own stage reports, not from the sign-off command
unless the record says so. Hold is the worst hold slack at the fast corner (FF). The
last column gives the die, as width x height in um or as its area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold (FF)
     - Overflow
     - Router DRC
     - Die
   * - 01
     - tile
     - placement
     - -85.1
     - -507
     - not run
     - not run
     - not run
     - 64.9 x 99.9
   * - 01
     - engine
     - placement
     - -3,818
     - -3,004,000
     - not run
     - not run
     - not run
     - 746.5 x 168.8
   * - 02
     - tile
     - routed, GDS
     - +33.3
     - 0
     - +10.6
     - 0 after repair
     - 0
     - 69.9 x 107.7
   * - 02
     - engine
     - global route
     - -286.6
     - -52,732
     - -1.2
     - 7,438
     - not run
     - 771.6 x 174.4
   * - 03
     - tile
     - whole sign-off run
     - +36.2
     - 0
     - +10.6 (shift mode -9.6)
     - 0 after repair
     - 0
     - 6,484 um2 (die)
   * - 04
     - tile
     - routed, GDS, views
     - +23.0
     - 0
     - +10.3
     - 0 after repair
     - 0
     - 69.8 x 107.7
   * - 04
     - engine
     - routed, GDS, views
     - -1.1
     - -1.1
     - +10.1
     - 9,522 before repair
     - 0
     - 775.9 x 175.2
   * - 05
     - tile
     - SIGNOFF PASS
     - +37.4
     - 0
     - +9.2
     - 0 after repair
     - 0
     - 69.8 x 107.7
   * - 06
     - engine
     - partial sign-off run
     - not reached
     - not reached
     - not reached
     - 9,522 before repair
     - 0
     - 775.9 x 175.2
   * - 07
     - engine and tile
     - testbenches and synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 08
     - engine
     - whole sign-off run (layout of run 04)
     - -3.7 (sign-off)
     - -3.7
     - +6.1 (sign-off)
     - 9,522 before repair
     - 0 (deck: grid width and via spacing)
     - 135,960 um2 (die)
   * - 09
     - tile
     - whole sign-off run (SIGNOFF PASS)
     - +28.0 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0 after repair
     - 0
     - 7,516 um2 (die)
   * - 09
     - engine
     - routed, GDS, views; whole sign-off run
     - +9.3 (flow)
     - 0
     - +9.5 (flow)
     - 9,563 before repair
     - 0
     - 136,755 um2 (die)
   * - 10
     - engine
     - routed against derated tile views, GDS, views; whole sign-off run
     - +6.0 (flow)
     - 0
     - +10.1 (flow)
     - 9,806 before repair
     - 0
     - 136,755 um2 (die)
   * - 11
     - engine
     - SRAM clock pins on own leaf buffers, launch-register swap; routed, GDS, views; whole sign-off run (PASS)
     - +1.7 (flow)
     - 0
     - +10.2 (flow)
     - 9,888 before repair
     - 0
     - 136,755 um2 (die)
   * - 12
     - tile and engine
     - ECO stage of its own; both levels rebuilt to GDS and views, byte for byte as run 11
     - +1.7 (engine), +23.1 (tile)
     - 0
     - +10.2 (both)
     - 9,888 before repair (engine)
     - 0
     - as run 11
   * - 13
     - engine
     - views only, on the layout of run 11: each delay derated once, views within 7.3 ps of
       flat timing at every timed port but the two resets (``make engine-view-timing``)
     - as run 11
     - as run 11
     - as run 11
     - as run 11
     - as run 11
     - as run 11
   * - 14
     - engine
     - ports of the middle placed by the floorplan, band over each SRAM capped at 30%
       density, delayed clocks at the feeders' record-address registers and release
       gates; routed, GDS, views
     - +12.3 (flow)
     - 0
     - +10.1 (flow)
     - 6,898 before repair
     - 0
     - 136,755 um2 (die)
   * - 16
     - tile and engine
     - RTL of the review fixes (row window, snapshot, no ``res_chain``); run 11's engine
       scripts; engine ECO to a 15 ps margin; routed, GDS, views; tile whole sign-off run
       (PASS)
     - +16.2 (engine), +28.9 (tile)
     - 0
     - +10.1 (engine), +11.2 (tile)
     - 7,584 before repair (engine)
     - 0
     - 7,510 um2 (tile), 136,831 um2 (engine)
   * - 17
     - engine
     - no supply stacks from M5 to M8 over the SRAMs; routed, GDS, views; sign-off slack
       check +25.6 ps, IR check failed (6.06% at an SRAM); not taken
     - +22.7 (flow)
     - 0
     - +10.4 (flow)
     - 4,525 before repair
     - 0
     - 136,831 um2 (die)
   * - 18
     - tile and engine
     - release runs from a clean checkout (``make release``): at commit 027ae4c on the
       layouts of run 16, SIGNOFF PASS at both levels and every own check passed (release
       1.0); at commit ab2a93e on those of run 17, stopped at the engine's IR check
     - +31.6 (tile), +19.4 (engine), sign-off
     - 0
     - +10.9 (tile), +9.1 (engine), sign-off
     - 7,584 before repair (engine)
     - 0
     - 7,510 um2 (tile), 136,831 um2 (engine), sign-off
   * - 19
     - tile and engine
     - engine supply stacks from M5 to M8 with one row of cuts (three over the SRAMs);
       routed, GDS, views; whole sign-off runs at both levels (PASS) and the project's
       own checks; one-row stacks over the SRAMs failed the IR check (1.63%)
     - +19.0 (engine, flow), +20.4 (engine, sign-off)
     - 0
     - +10.0 (engine, flow), +9.2 (engine, sign-off)
     - 4,107 before repair (engine)
     - 0
     - 136,831 um2 (engine), sign-off
   * - 20
     - engine
     - partial-sum SRAMs 1 and 2 at the die's ends and bank 5's pins on the east edge,
       chosen over eight floorplans judged at global route (three placements each for
       the leading ones); routed, GDS, views; whole sign-off run (PASS, record renewed)
       and the project's own checks
     - +16.9 (flow), +17.3 (sign-off)
     - 0
     - +19.0 (flow), +9.8 (sign-off)
     - 1,261 before repair
     - 0
     - 136,831 um2, sign-off
   * - 21
     - tile and engine
     - release run from a clean checkout (``make release``) at commit 7eb120f on the
       layouts of run 20: SIGNOFF PASS at both levels under the release bars, every own
       check passed, hand-off set built (release 1.1)
     - +31.6 (tile), +17.3 (engine), sign-off
     - 0
     - +10.9 (tile), +9.8 (engine), sign-off
     - 1,261 before repair (engine)
     - 0
     - 7,510 um2 (tile), 136,831 um2 (engine), sign-off
   * - 22
     - engine
     - eleven placement and routing trials against run 20's overflow, judged at global
       route (channel and band keep-outs, a taller core, net weights, fences under the
       outer tiles, router settings); none taken
     - trial figures in the record
     - not read
     - not read
     - 1,358 to 13,121 before repair where routed (run 20: 1,261)
     - not run
     - 136,831 um2 (137,882 um2 for the taller core)
   * - 23
     - engine
     - a copy of the A-queue and deal words for each pair of tiles (trial RTL),
       placement densities of 0.55 and 0.80, the clock trunk and clock layers in the
       band, and SRAMs turned on their side, judged at global route; none taken
     - trial figures in the record
     - not read
     - not read
     - 161 to 17,406 before repair (run 20: 1,261)
     - not run
     - 136,831 um2
   * - 24
     - tile
     - the specification's port budgets, the clock-path limit in the constraints and a
       skew limit of 15 ps, chosen over four layouts; routed, GDS, views; whole sign-off
       run (OPEN on res_ready and spill_ready, record renewed) and the own checks
     - -33.5 (flow), -31.8 (sign-off)
     - -3,907 (sign-off)
     - +2.5 (flow), +1.8 (sign-off)
     - 0 after repair
     - 0
     - 7,576 um2, sign-off
   * - 24
     - engine
     - synchronizers without reset, the new tile, the clock-path limit, and the SRAMs of
       banks 2 and 5 20 um outward, chosen over 21 placements judged at global route;
       routed, GDS, views; whole sign-off run (OPEN on the tile's run, record renewed) and the own
       checks
     - +9.0 (flow), +11.0 (sign-off)
     - 0
     - +10.0 (flow), +9.8 (sign-off)
     - 1,693 before repair
     - 0
     - 137,632 um2, sign-off
   * - 25
     - tile
     - the ECO's clock-driver swap at 67 ps (one buffer to SLVT); routed, GDS, views; whole
       sign-off run (OPEN on res_ready and spill_ready, record check passed) and the own
       checks
     - -32.8 (flow), -30.8 (sign-off)
     - -3,721 (sign-off)
     - +2.6 (flow), +2.2 (sign-off)
     - 0 after repair
     - 0
     - 7,576 um2, sign-off
   * - 25
     - engine
     - run 24's netlist and floorplan on the new tile; the longer ECO (repair rounds for any
       gain, launch and capture swaps, a second repair, clock drivers again) chosen over
       the ECO trials of its record; routed, GDS, views; whole sign-off run (OPEN on the tile's run, record
       renewed) and the own checks
     - +3.8 (flow), +8.1 (sign-off)
     - 0
     - +6.7 (flow), +6.3 (sign-off)
     - 2,083 before repair
     - 0
     - 137,632 um2, sign-off
   * - 26
     - engine
     - run 25's routed engine; the ECO's clock tree judged on an extraction with via
       resistances (three drivers to SLVT, one to BUFx10) and four repair rounds after it,
       chosen over two ECO trials; routed, GDS, views; ``make clock-slew``; sign-off slack
       and electrical alone (PARTIAL, both passed)
     - +1.7 (flow), +5.6 (sign-off)
     - 0
     - +6.7 (flow), +6.3 (sign-off)
     - 2,083 before repair
     - 0
     - not read

``15-clock-slew-readings.rst`` has no row above. It compares the sign-off command's
clock-pin slew with the project's script on run 11.
