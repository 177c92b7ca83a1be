Run 04: both levels routed after the engine's long links were registered
=========================================================================

Netlists: the tile at SLOTS = 20 with seven scan chains (24,315 cells, SLVT 9.0%), the
engine with its feeder, AXI, record and collector links registered (71,228 cells of its
own, SLVT 8.1%). The functional SDC of the engine now holds the scan data ports as false
paths, since scan_en is held at 0 there and the tile's views keep scan_en free for the
shift mode. Both levels went to GDS and views in 17.6 minutes (8 threads), and the
floorplan check passed on both (tile chains at most 972 flops, engine 1,050).

.. list-table::
   :header-rows: 1

   * - Level and step
     - Setup WNS SS (ps)
     - TNS SS (ps)
     - Hold WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS FF (ps)
   * - engine, global route repaired
     - -69.8
     - -3,176
     - +13.7
     - +132.7
     - +1.3
   * - engine, routed
     - -39.9
     - -813
     - +14.1
     - +157.6
     - -0.5
   * - engine, routed and repaired
     - -1.1
     - -1.1
     - +26.1
     - +161.3
     - +10.1
   * - tile, routed and repaired
     - +23.0
     - 0
     - +26.8
     - +123.6
     - +10.3

Clock trees, final, SS: the engine's registers see 392 to 464 ps from the clk pin with
71.9 ps of skew (limits 650 and 120 ps); the tile's see 176 to 213 ps with 37.4 ps
(limits 380 and 60 ps). At FF the engine reads 237 to 291 ps.

Global route overflowed by 9,522 tracks before repair, again over the columns of u_bank2
(2,096 over the SRAM, 2,953 in the band above) and u_psum1 (1,456 and 2,133); the detailed
router finished with 0 violations on both levels.

Still open: the engine's one endpoint at -1.1 ps (listed in signoff/pending), the crowding
at the two SRAM columns, and a whole sign-off run of the engine, which has not been made.
