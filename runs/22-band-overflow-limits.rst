Run 22: what holds the engine's last global-route overflow
==========================================================

Run 20 left 1,261 tracks of global-route overflow at the engine, all on the
east-west layers (M2 164, M4 569, M6 591 in the router's final table) and all in the
band between the SRAM row (top at y 43.1 um) and the tile row (bottom at y 66.8 um),
at x 240 to 320 and 460 to 540. The router's tightest gcells are at
(474.2, 63.8)-(476.5, 66.1) um, just under the south-west corner of ``u_tile5``. This
run reads why the band fills there, and tries the fixes that the reading suggested,
each judged at global route. No layout of this run was taken, so the flow, the GDS
files and the sign-off figures are still those of run 20 (commit 7eb120f, release 1.1).

Unless said otherwise each trial started from run 20's scan database with the same
netlists and tile, ran placement, the tree stage and global routing as the flow does
(four threads, the placer's seed 1, 2 and 3 where three figures are given), and the
trial settings were set by hand in a scratch copy of the flow scripts, not committed.

Where the cells stand
---------------------

Standard cells fill only about a quarter of the core's free rows at placement, yet the
band is packed between x 140 and 640 (1,470 to 2,240 cells in every 20 um of its width)
and nearly empty beyond (34 to 280 below ``u_tile0``, 39 to 349 below ``u_tile7``). The
channels between the tiles take the overflow of cells: channel 2 (x 303-314) holds 459
cells of bank controller 3 and channel 4 (x 464-475) 648 of bank controller 4, with 287
and 451 hold buffers, and the two channel mouths are the two overflow spots.

Median x of each tile's two chain feeders and its bank controller in run 20, against
the tile's centre:

=====  ======  ==============  ===============
tile   centre  chain feeders   bank controller
=====  ======  ==============  ===============
0      106     243             207
1      187     243             240
2      268     255             170
3      348     341             309
4      429     447             470
5      510     508             534
6      591     532             608
7      672     533             563
=====  ======  ==============  ===============

The feeders of tiles 0 to 2 stand together under ``u_tile2``, and those of tiles 5 to 7
under ``u_tile5``, which are the two spots. Their words to the bank controllers, SRAMs
and tiles run along the band from there. The nets through the overflowing gcells, traced
through buffers to the nearest named register, port or macro:

=========================================  ==============  ==============
source and destination                     x 460 to 540    x 240 to 325
=========================================  ==============  ==============
tiles' spill words to the spill stores     49              80
partial-sum SRAMs' replay words to tiles   45              51
tiles' results to the C collector          51              44
bank controllers' own and outgoing nets    99              15
A-queue words to the chain feeders         20              28
chain feeders' own nets                    35              42
=========================================  ==============  ==============

The untimed first placement of the scan stage, before any chain is stitched, already
puts the feeders of tile 0 at x 262 and those of tile 7 at 527. Each chain feeder takes
the registered A-queue words (two 64-bit words, sent to all 16 feeders), the deal words
and the read grants from the A ingress in the middle, and the ingress chooses among the
16 feeders' read requests in one cycle (``a_ingress.sv``, the read pick).

Trials
------

Overflow in tracks, and the worst setup slack at SS after the tree stage's repair and
after the global-route stage's repair (ps):

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (seed 1 / 2 / 3)
     - after the tree
     - global route, repaired
   * - run 20
     - 1,261 / 1,313 / 1,206
     - -31.3 (seed 1)
     - -30.4 (seed 1)
   * - router: 50 and 150 rounds of congestion removal given, and routing with no
       timing weight on nets (from run 20's tree database)
     - 1,261, 1,261, 1,261
     - as run 20
     - not run
   * - soft placement blockages over the seven channels between tiles, from the tile
       row to the core's top
     - 1,720 / 2,687 / 2,159
     - -25.3 / +3.0 / -0.3
     - -58.0 / -78.1 / -45.0
   * - blockages over the channels at 20% density
     - the placement check failed: the end-cap cells of the channel rows lie under them
     -
     -
   * - soft keep-out 2.16 um tall along the underside of the tile row
     - 1,498 / 1,358
     - -27.4 / -22.1
     - -53.8 / -40.4
   * - the same, 4.32 um tall
     - 3,584 / 3,671
     - -23.3 / -20.6
     - -41.4 / -39.6
   * - core 1.35 um taller, the room that the outline goal leaves (die 778.464 x
       177.120 um, 137,882 um2)
     - 5,327 / 6,801 / 4,895
     - -21.1 / -36.6 / -19.7
     - -27.6 / -39.7 / -58.4
   * - nets local to one tile's group (its bank controller, two chain feeders, SRAM and
       tile, with the unnamed gates joined to them by connectivity) weighted 8 times in
       the timed placement
     - 13,121
     - +1.4
     - -128.9
   * - the same weighted 30 and 100 times, also in the scan stage's first placement
     - not routed: the feeders of tile 0 moved from x 243 to 195 and 176 um at most
     -
     -
   * - exclusive placement regions under tiles 0, 1, 6 and 7, each holding the tile's
       chain feeders, bank controller and the gates in their input cones, with spill
       stores 0 and 3
     - stopped at global route: 1,008% at the tightest gcells, 14.4% of the die above
       100%
     - -732.0 (repaired -317.0)
     - not run
   * - the same regions under tiles 0, 1, 2, 5, 6 and 7
     - not routed
     - -1,355.0 / -1,736.6, hold -118.3 / -105.9 at SS
     - not run
   * - the regions under tiles 0, 1, 6 and 7 in the scan stage's first placement only,
       so that the chains are stitched there, then removed; the timed placement from
       scratch, and from those places (tile 0's feeders at x 203 and 148)
     - 4,466, 3,279 (seed 1)
     - -31.7, -5.0
     - -48.1, -36.4

Two earlier forms of the regions failed for reasons of their own, and are the reason
for the gates of the input cones in the table. With the named registers alone, the
unnamed gates between them were kept outside and the tree stage read -1,720 to -2,471
ps inside bank controller 1. With the gates joined by any connection, four rounds deep,
the ingress's read pick came into the regions too, and its path from one pick register
to the next crossed the die four times (-1,593 ps after the tree, -1,082 ps after
repair, from ``u_feeder.u_ingress.pick_index[0][0]`` to ``pick_index[1][2]``).

What limits it
--------------

The overflow sits where the chain feeders of the outer tiles stand, and every way of
moving them out towards their tiles cost more than it gained:

* Each chain feeder takes the registered A-queue words (128 wires sent to all 16
  feeders), the deal words and the read grants from the A ingress in the middle. In the
  untimed first placement, before any chain is stitched, the feeders of tile 0 already
  stand at x 262, and weights of 8 to 100 on the wires to their own tile's group moved
  them by 67 um at most.
* A fence moves them, but the buffers that the tree and repairs add join no group.
  The legalizer puts those outside the fences, and in the trials above the timing
  broke by 0.3 to 1.7 ns and global routing by an order of magnitude. The middle
  banks then had no room: bank controller 4 went to x 632 with six regions.
* Taking room away from the band (the channels, a strip under the tile row) sends the
  cells back into the band, and the overflow rises. The channels relieve it, and their
  mouths are the hot spots only because the band beside them is full.
* Started from the fenced places with no fence left, the feeders stayed nearer their
  tiles, but the overflow moved to the column of ``u_bank3`` (746 tracks at x 340 to
  350) and rose to 3,279 tracks.
* A taller core moved the overflow to the south edge under ``u_bank2`` and tripled it,
  and the router's own settings changed nothing.

The engine therefore keeps run 20's layout with 1,261 tracks of overflow before
repair, on 996 gcell edges that all have free tracks, 106% at the tightest gcells by
the router's own measure, and no router violation after detailed routing. Zero
overflow here needs each tile's chain feeders and bank controller held under the
tile, with every buffer that the later stages add to them kept in the same fence.
A flow that puts each new buffer into the group of the cells it drives, at every stage
from placement to the ECO, was not built in this run.
