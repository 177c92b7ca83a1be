Run 01: first placement of both levels
======================================

Netlists from the first full-size synthesis (SLOTS = 16): 21,390 cells in the tile and
90,278 of the engine's own. Both levels went through floorplan, power grid, scan swap and
stitch, and placement. The floorplan check passed on both.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - WNS as placed (ps)
     - WNS with scan_en held low (ps)
     - Failing endpoints with scan_en held low
   * - tile
     - -85.1
     - +12.8
     - 0
   * - engine
     - -3,818
     - -454
     - 3,069

Diagnosis
---------

Every failing tile path ran from the scan_en input to a scan_out output through the AND
gate that holds scan_out low outside shift. The functional mode left scan_en free, so it
timed a port-to-port path whose budgets (250 ps in, 450 ps out) exceed the cycle. In the
engine the same path ran from scan_en, timed on clk, to scan_out[71], timed on pclk.

With scan_en held low the tile met timing. The engine's remaining misses crossed the die in
one cycle::

   u_feeder.gen_bank[2].u_bank_ctrl.fetch_state -> m_axi_araddr[38]    -454 ps
   u_collector.fold_lane (1,457 endpoints)                              -230 ps
   u_records                                                             -239 ps

Fix
---

Both functional SDCs now hold scan_en at 0 by case analysis, with the reason beside it; the
chains are timed in the shift mode. The collector was rewritten to pack beats as entries
arrive and the feeders were cut in area, which moved the engine's paths (run 02).
