Run 14: wires across the SRAM columns, and the engine's setup margin by class
=============================================================================

The engine of run 11 overflowed its global route by 9,888 tracks before repair, over the
columns of ``u_bank2``, ``u_psum1``, ``u_bank3`` and ``u_bank5``, and met setup by
+1.7 ps in the flow (+3.3 ps at sign-off). The causes were read on copies of run 11's
stage databases; the engine was then laid out again with the fixes below, against the
tile of run 11 (the layout of run 09).

Wires across the SRAM columns
-----------------------------

The overflow is horizontal (10,038 tracks of the report, 69 vertical) and lies over the
x range of those columns over their full height: M6 5,555, M4 2,722 and M2 1,747 tracks
of the router's final table. Over an SRAM only M6 runs east to west. After the 25%
adjustment and the pads of the supply stacks, that is 6 tracks a 0.57 um gcell row, and
every row over the four SRAMs used 7 to 9. The band between the SRAMs and the tile row
(23.7 um) had 12 to 25 tracks a row and used 2 to 5 more.

Nets that cross each column, counted from the global-route guides below the tile row,
with the layer each takes at the column's centre line (run 11, global route)::

   column   nets   M6 over SRAM   M6 band   M4    M2
   bank2     845        389          161     185   155
   psum1     754        353          154     174   108
   bank3     955        405          162     242   204
   bank4     697        286          142     180   113
   psum2     629        288          109     156    91
   bank5     843        389          143     200   167

A column has 1,044 M6 tracks from the die edge to the tile row (656 of them over the
SRAM), 517 on M4 and 642 on M2, before adjustment. The specification's estimate was
about 740 wires across bank 3 against about 1,165 tracks. The real count was 955, and
the local wiring of the cells in the band over each column took the rest. By source and
destination, the wires across bank 3 were the A-queue words (about 80) and deal words
(about 50) to the chain feeders, the R words (63), AR addresses (about 35), as planned,
and then the wires of units that stood on both sides of the column: the C collector
(about 50), the APB and core registers (about 45), the record arbiter (25), bank
controllers and feeders (about 45), and tile 3's feed, replay and spill pins on the far
side of its own bank (about 95). The tile's south data pins run from 0.5 to 64 um along
its 70 um edge, so about half of them lie beyond the bank's column whichever way the
SRAM faces.

The placement did not follow the floorplan. Cell x at the 10th, 50th and 90th
percentiles of run 11's placement:

==========================  ===================  ==================
unit                        cells x (um)         its SRAM x (um)
==========================  ===================  ==================
bank controller 0           175 / 198 / 214      98 to 114
bank controller 4           492 / 540 / 555      421 to 437
bank controller 7           566 / 576 / 604      663 to 680
chain feeder 4              253 / 279 / 408      259 to 276 (bank 2)
C collector lanes           204 / 224 / 245      middle at 389
AXI reader                  286 / 445 / 550
==========================  ===================  ==================

The south ports were placed by the pin placer after a first placement, and followed it:
the C data pins stood from x 174 to 333 (median 226), which held the collector a whole
tile west of the middle and sent the results of tiles 3 to 7 across bank 3's column.

Fixes
-----

* The AXI, A and C ports (902) are placed by the floorplan on M5 and M7, in name
  order, in the gaps of the SRAM row from ``u_psum1`` to ``u_psum2`` (x 316.1 to
  460.9). The floorplan check ``middle_ports`` holds them there; on run 11's placement
  it fails with 534 ports outside.
* The band over each bank and partial-sum SRAM is held to 30% cell density
  (``column_band_density``) during the scan stage's and the final global placement, so
  that the crossing wires find M2 and M4 free there. The blockages are removed after
  global placement, since the tap cells inside them fail the placement check.

The global route of the new layout::

   flow: global_route_overflow        6898 tracks on 4535 gcell edges

====================  =====================  =====================
column                run 11 (over / band)   run 14 (over / band)
====================  =====================  =====================
``u_bank2``           983 / 1,667            196 / 103
``u_psum1``           549 / 653              51 / 92
``u_bank3``           825 / 1,248            776 / 1,082
``u_bank4``           2 / 6                  671 / 866
``u_psum2``           97 / 129               770 / 1,015
``u_bank5``           1,236 / 1,719          375 / 230
others                83                     82
by layer              M6 5,555, M4 2,722,    M6 4,113, M4 1,682,
                      M2 1,747               M2 1,070
====================  =====================  =====================

The overflow fell by 30% and moved to the columns on either side of the middle. The
crossing count at ``u_bank4`` rose from 697 to 1,038 and at ``u_psum2`` from 629 to 936:
the C ports, last in name order, stand east of the middle, and 71 wires from the C
output register to its pins and about 40 from the AR address registers to theirs now
cross ``u_psum2``. The
global route is not free of overflow; see below.

.. image:: ../doc/engine_congestion_run11.png

.. image:: ../doc/engine_congestion_run14.png

Run 11 above and run 14 below: the engine from the die edge to y 90 um, each gcell edge
over its tracks marked, drawn by ``flow/engine/congestion_picture.tcl`` (OpenROAD with
``-gui`` and ``QT_QPA_PLATFORM=offscreen``) from each run's ``global_route.def`` and
``congestion.rpt``.

Tried and dropped
-----------------

* Placement regions, one for each bank under its tile and one for the middle, filled
  with the named cells and, by connectivity, the unnamed gates. A region keeps every
  other cell out, in the global placer and in the legalizer, and the scan stage makes
  each swapped flop anew, outside any region. With the flops carried over, and sizing
  left to a second placement after the regions were removed, the middle needed 96% of
  its room, placement read -864 to -2,000 ps and a trial global route at placement
  (no tree) 34,000 to 72,000 tracks of overflow, with the band over the SRAM row filled
  above 90%. Run 11's placement gives 4,428 in the same trial.
* The four middle banks' SRAMs facing away from the middle: each bank's traffic to the
  middle then crossed its own column.
* The middle ports between the SRAMs of banks 3 and 4 only: 9,871 tracks, and -189.7 ps
  at global route.
* The tree builder's own skew on purpose, up to 20 ps: no change, since the skew limit
  of 40 ps is all taken by the reserve that the builder keeps for routing.

The middle is what limits the floorplan. The A ingress, A-queue words, AXI reader, C
collector, record arbiter and APB and core registers take 3,400 um² before repair, and
banks 3 and 4 1,150 um² each. Between ``u_psum1`` and ``u_psum2`` there are about
7,000 um² of rows beside the SRAMs and in the three channels, so the middle spreads
over the columns of banks 3 and 4 and its local wiring takes their tracks. No
arrangement of ports and density caps tried here took the overflow to zero.

Setup margin by class
---------------------

The 200 worst setup endpoints at SS after routing, read from the final database with
the final stage's SPEF as ``finish.tcl`` reads them (run 11: +1.7 to +13.5 ps; run 14:
+12.3 to +26.4 ps):

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 9 9 20 18

   * - class (start, end)
     - run 11 count
     - worst
     - run 14 count
     - worst
     - cause
     - fix
   * - bank resolve register ``selected`` to the feeder's ``record_address``
     - 119
     - +5.4
     - 71
     - +12.3
     - 22 levels (32-way select of the tag's upper bits, 27-bit compare, hit, load
       enable of 35 registers); launch leaf 479 ps, capture leaf 408 ps at SS
     - record-address registers clocked through one more buffer; their outputs had
       216 ps to spare
   * - ``selected`` to a tag clock gate's enable
     - 14
     - +6.2
     - 7
     - +18.7
     - the same compare into the allocation; the gate is clocked ahead of its registers
     - none of its own
   * - ``selected`` to other feeder state (``fault_slot``, ``piece_ready``)
     - 14
     - +4.9
     - 2
     - +14.9
     - as above
     - none of its own
   * - ``piece_read``/``piece_ready`` to the release clock gate and ``release_last``
     - 9
     - +1.7
     - 30
     - +13.6
     - the other chain of the bank enables the gate; chain 4's gate stood 155 um from
       chain 5, about 100 ps of buffered wire
     - release gates clocked through one more buffer (their registers launch into the A
       ingress with 368 ps to spare); ports in the middle
   * - feeder piece segment to the bank's compare
     - 12
     - +9.7
     - 25
     - +13.4
     - feeder and bank apart
     - none of its own
   * - bank lookup address to the compare
     - 11
     - +7.1
     - 2
     - +17.3
     - logic depth
     - none
   * - ``m_axi_rdata`` to the AXI reader (355 ps input delay)
     - 11
     - +10.1
     - 0
     -
     - rdata pins from x 320 to 457, reader from 286 to 550
     - AXI ports in the middle
   * - ``c_ready`` to the C output register's load enable
     - 0
     -
     - 17
     - +14.3
     - the port now stands up to 70 um from the 512 registers it enables
     - none
   * - A ingress, record arbiter, reset copies, AR port, others
     - 10
     - +9.6
     - 46
     - +12.4
     -
     -

The delay buffers are placed by ``flow/engine/clock.tcl`` after the tree, one for the
listed registers of each leaf (``delayed_clock_sinks``)::

   flow: clock_delayed_sinks          576 pins behind 67 buffers

Results
-------

``make flow-engine FLOW_BUILD=build/flow_h8 FLOW_THREADS=8`` on the working tree of
the flow commit, with synthesis and the tile held at run 11's (see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 14
   * - Overflow before repair (global route)
     - 9,888
     - 6,898
   * - Global route, setup WNS (SS), before and after repair
     - -99.7 / -45.6 ps
     - -89.5 / -37.6 ps
   * - Routed, before the ECO repair (SS)
     - -34.3 ps
     - -3.7 ps
   * - Engine setup, flow (SS, final)
     - +1.7 ps
     - +12.3 ps
   * - Engine hold, flow (FF, final)
     - +10.2 ps
     - +10.1 ps
   * - Engine clock, flow (SS)
     - 411.7 to 454.6 ps, 42.9 ps skew
     - 416.7 to 472.2 ps, 55.5 ps skew (the delay buffers included)
   * - Engine clock, flow (FF)
     - 250.4 to 280.2 ps, 29.8 ps skew
     - 253.5 to 283.7 ps, 30.1 ps skew
   * - Router DRC
     - 0
     - 0
   * - Floorplan check
     - passes (``middle_ports`` added since: fails)
     - passes, ``middle_ports`` included

The ECO stage's repair changed 11,483 cells (7,926 added, 1,862 resized) and swapped no
clock driver and no launch register.

What failed or was not checked
------------------------------

* The global route still overflows (6,898 tracks). Detailed routing cleared it, as in
  run 11, but the goal of no overflow before detailed routing is not met.
* The sign-off command was not run on this layout, so the setup margin at sign-off, the
  clock-pin slew at TT and the skew of the port registers are unmeasured.
* Commit 4f57bfe split the final stage into ``eco`` and ``final`` after run 11, which
  changed the tile's keys from ``eco`` on. The tile was not laid out again: make was
  given ``-o`` for the tile's ``eco.odb``, ``final.odb``, ``final.gds`` and
  ``views.done``, and for both synthesized netlists, whose key an edit of
  ``tools/tools.mk`` in the working tree had changed, so the engine used run 11's
  netlists and tile views. Run 12 rebuilt the tile with the split stage byte for byte,
  so these are the views that the split flow writes. The engine views were written by the working tree's ``views.tcl`` and
  ``view_derate.py``, which carried changes not yet committed, and were not judged.
* The change to ``flow/lib/place.tcl`` changes the tile's keys from placement on. The
  tile has no density caps, and its placement stage run on run 11's scan database with
  the new and with the previous script gave the same DEF; the tile was not laid out
  again further.
* Scan shift, the reset run, equivalence of the routed netlist and flat timing were not
  run on this layout.
