Run 23: copies of the feed words, placement density and the clock in the band
=============================================================================

Run 22 found the chain feeders of the outer tiles standing under tiles 2 and 5, where the
engine's last global-route overflow lies, and named the words sent from the middle to all
16 feeders as the likely hold on them: the registered A-queue read words (128 wires) and
the deal words (79 wires). A placer that models a net by its bounding box pulls only the
outermost pins of such a net inward, so the feeders at the ends of the row would be held
back towards the others. This run tests that reading with a copy of both registers for
each group of chains, places run 20's netlist at densities on either side of the
flow's 0.70, and moves the clock's wires in the band. Nothing of it was taken. The RTL, the flow, the GDS files and the sign-off
figures are still those of run 20 (commit 7eb120f, release 1.1).

Copies of the words
-------------------

The trial RTL (not committed) repeated the output stage of the A ingress's deal words
(``deal_row``, ``deal_start``, ``deal_empty``, ``deal_beat``) and the A-queue read word
register in ``b_feeder.sv`` four times, copy g feeding chains 4g to 4g + 3, that is the
chain feeders of tiles 2g and 2g + 1. The change keeps every cycle as it was. The engine
testbench passed with it (the sign-off command's design and bench checks, 16 of 16 runs,
15.65 products a cycle as in run 20), and synthesis gave 75,491 cells, 25,464 of them
registers, against 74,380 cells for run 20. The engine was then taken through the flow's
stages to global route with the release's tile, the placer's seed at 1, 2 and 3.

The feeders did not move. Median x of each tile's two chain feeders (um):

=====  ======  ======  ======================
tile   centre  run 20  copies (seed 1, 2, 3)
=====  ======  ======  ======================
0      106     243     253, 254, 254
1      187     243     255, 256, 257
6      591     532     538, 537, 537
7      672     533     538, 537, 538
=====  ======  ======  ======================

The copies for tiles 0 to 3 stood at x 298 and 312, and those for tiles 4 to 7 at 478
and 504, inside the two spots, and each took its 128 read wires from the A-queue pair in
the middle (x 370 to 391). The band then carried two sets of read words on each side of
the middle where run 20 carries one, and the overflow rose to 9,538 tracks for seed 1,
8,662 of them over and above the column of ``u_bank5``::

   flow: global_route_overflow        9538 tracks on 4212 gcell edges
   flow: overflow_u_bank5             x  501.98  over the SRAM  4005  band above  4657

The broadcast words are therefore not what holds the feeders. What each unit's ports
tie it to, counted from the RTL:

=========================  ===============================  ==================================
unit                       wires to the middle              wires to its own tile and bank
=========================  ===============================  ==================================
chain feeder               83 (29 to the A ingress's read   146 to its bank controller, 5 to
                           and release logic, 54 to the     its tile
                           record arbiter and counters)
bank controller            44 to the AXI reader             138 to its SRAM, 78 to its tile
=========================  ===============================  ==================================

The broadcast words come on top (A-queue 128, deal 79 and the fill words 68, one set
for all groups). A group of one bank controller and two chain feeders is thus tied to
the middle by about 210 wires of its own, and to its tile and SRAM by about 226. Moving
an outer group from the inner side of its tile to its tile lengthens about as many wires
as it shortens, so its wires run along the band for about the same distance wherever
the group stands between the tile and the middle. In every trial of runs 22 and 23
without a fence, the placer kept the outer groups on the inner side of their tiles.

Placement density
-----------------

The placement density sets how far the packed middle of the band spreads. Each trial
started from run 20's scan
database and ran the flow's placement, tree and global-route stages at four threads,
with the placer's seed at 1, 2 and 3.

Overflow in tracks, and the worst setup slack at SS after the tree stage's repair and
after the global-route stage's repair (ps):

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (seed 1 / 2 / 3)
     - after the tree
     - global route, repaired
   * - run 20 (density 0.70)
     - 1,261 / 1,313 / 1,206
     - -31.3 (seed 1)
     - -30.4 (seed 1)
   * - copies of the A-queue and deal words, four groups
     - 9,538 / 10,313 / 10,051
     - -31.1 / -37.7 / -27.3
     - -283.4 / -100.7 / -129.4
   * - density 0.55
     - 16,808 / 15,182 / 17,406
     - -54.6 / -77.5 / -36.3
     - -183.8 / -237.5 / -104.0
   * - density 0.80
     - 4,400 / 2,888 / 2,933
     - -50.0 / -49.4 / -42.1
     - -63.2 / -61.4 / -40.8

At 0.55 the overflow stood over and above the columns of ``u_bank2`` (3,556 and 5,424
tracks, seed 1) and ``u_bank5`` (3,228 and 3,980), and at 0.80 in the same places
(1,026 and 1,081, 194 and 527). The flow's 0.70 gives the lowest of the three.

Clock wires in the band
-----------------------

Run 20's clock trunk is drawn at twice the default width and spacing at y 64.83 um,
2 um below the tile row, in the rows where the overflow is densest (y 62 to 65 um). The
gcell edges that it crosses hold 58 of the 1,320 tracks that the entries of run 20's
congestion report add up to, 1,308 of them horizontal. Clock nets are routed on M4 to
M7, so the leaf nets of the registers in the band take the same east-west layers (M4
and M6) as the overflow, and clock leaf nets are among the nets of 395 of the 1,034
overflowing edges. Each trial below ran the tree and global-route stages at four threads
from run 20's placement, except the seeds 2 and 3, which were placed anew from its scan
database. The trial settings were set by hand in a scratch copy of the flow scripts.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - after the tree
     - global route, repaired
   * - run 20 (trunk 2 um below the tiles, wide wires, clock on M4 to M7)
     - 1,261 (seeds 2 and 3: 1,313, 1,206)
     - -31.3
     - -30.4
   * - trunk at the default width and spacing
     - 876
     - -38.2
     - -50.3
   * - trunk 12 um below the tiles
     - 1,155
     - -37.1
     - -53.2
   * - trunk 21 um below the tiles
     - 1,135
     - -40.2
     - -21.9
   * - trunk 21 um below the tiles, default width and spacing
     - 982
     - -43.7
     - -39.1
   * - clock on M2 to M7
     - 1,201
     - -43.8
     - -28.2
   * - clock on M2 to M7, trunk 21 um below the tiles
     - 632 (seeds 2 and 3: 969, 1,380)
     - -35.7 (-31.5, -26.8)
     - -16.3 (-21.4, -53.8)
   * - the same, trunk at the default width and spacing
     - 940
     - -38.9
     - -27.2
   * - clock on M3 to M7, trunk 21 um below the tiles
     - 1,248
     - -40.9
     - -61.2

The clock's share of the band is real but small: the best setting lowered the mean of
three placements from 1,260 to 994 tracks, and a single tree and repair moves the figure
by as much as the settings do (632 to 1,380 for one setting over three placements). None
came near zero, so none was taken.

SRAMs on their side
-------------------

The SRAMs stand upright (16.72 um wide, 42.0 um tall), so the band between their top and
the tile row is 23.7 um tall, and the cells that spread out of the band at a lower
density fall into the SRAM columns (0.55 above). Turned on their side (R270, pins to the
north) they leave a band 49.0 um tall over the whole row. In a trial floorplan the banks
stood turned under their tiles, the A-queue pair stacked between tiles 3 and 4 and the
partial-sum SRAMs stacked two at each end. The supply connections of the turned SRAMs
were not made and their pins were not put on the tracks, neither of which the global
route judges. The floorplan, scan and first trial ran at eight threads, the others from
that scan database at four.

.. list-table::
   :header-rows: 1

   * - trial, SRAMs turned
     - overflow (seed 1 / 2 / 3)
     - after the tree
     - global route, repaired
   * - south ports where the pin placer puts them, density 0.70
     - 2,512
     - -66.3
     - -65.4
   * - south ports held to x 230 to 560 um, density 0.70
     - 2,093
     - -54.0
     - -56.9
   * - the same, density 0.62
     - 2,151
     - -46.7
     - -57.5
   * - the same, density 0.55
     - 241 / 989 / 161
     - -41.0 / -48.5 / -46.7
     - -73.7 / -55.8 / -63.3
   * - the same, density 0.50
     - 728
     - -50.1
     - -59.9
   * - density 0.55, clock on M2 to M7, trunk 21 um below the tiles
     - 225 / 744 / 183
     - -48.4 / -55.0 / -44.8
     - -64.0 / -43.1 / -65.1

In the first trial the middle units moved west with the south ports, which the pin
placer put elsewhere around the new SRAM spans (the core registers at x 244 um, the C
collector at 322), and the overflow gathered at x 240 to 300. With the ports held to the
middle and the density at 0.70, the taller band alone did not lower the overflow: the
placer packs the middle as densely as before, and the overflow follows the local wiring
of the packed cells. Only with the band taller and the density lower together did it
fall, to a mean of 464 tracks over three placements (384 with the clock settings above),
with the router's tightest gcells at 101% to 102% of what detailed routing can fill
(106% in run 20). It did not reach zero in any placement, and setup after the
global-route stage's repair was 13 to 43 ps worse than run 20's. The floorplan was not
taken. Taking it needs the turned SRAMs' supply connections and pin access built and
checked, and the lost setup recovered, before the engine is routed and signed off.

What it leaves
--------------

With runs 14, 17, 19, 20 and 22, each place named for a fix has now been tried at global
route, most over several placements: the floorplan with the SRAMs' order and orientation
and the middle ports, the grouping of each bank's feeders under its tile (net weights and
fences), and the distribution of the A-queue read words. Beside them the supply stacks,
density caps and keep-outs, the router's settings, the placement density, the clock's
trunk and layers and SRAMs turned on their side were tried. None took the overflow to
zero. The clock's settings lowered it by about a fifth over three placements, and SRAMs
turned on their side with a placement density of 0.55 by about two thirds, at a cost in
setup; one placement's figure moves as much as some settings do. The overflow comes from the wires
between the outer tiles' groups and the middle, about 210 for each group, which run along
the band whichever end the group stands at, on top of the tiles' spill, replay and result
words, with the middle units packed where the south ports draw them. Room for them is
made only by a taller band and a lower density together, which the turned SRAMs give,
and fewer of them needs a change to the architecture (fewer or narrower paths between
each chain feeder and the middle).

Not checked: no trial of this run was routed in detail or timed after the global-route stage,
and the counts of wires above are port widths from the RTL, not nets traced in a layout.
