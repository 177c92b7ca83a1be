Run 07: sustained throughput brought to the goal
=================================================

The engine testbench's sustained run printed 15.21 products a cycle against the goal of
15.5. The losses were counted with a monitor bound into the engine testbench for this
measurement and not kept in the repository. In every cycle of the run's 3,000-cycle window
it looks at each bank's feed port, which carries two products a cycle when it sends a DATA
word of two entries. A port cycle that carries no such word costs two products. They are
charged to the START or END word that it carries (half of them to the other chain's reason
when that chain had nothing to send either) or, when it carries none, to the reason why
each of the two chains had nothing to send (one product each, or both to the one chain
that was not waiting for credits).

==================================================================  =========  =========
loss at the feed ports (products a cycle)                           before     after
==================================================================  =========  =========
START words                                                         0.190      0.193
END words                                                           0.190      0
no row to deal, none decoded                                        0.136      0.011
row decoded, deal in progress                                       0.045      0.033
lookup while no piece is queued (wait for accept, compare)          0.143      0.040
A-queue nonzero read (wait for the SRAM, read in flight)            0.080      0.002
fill first, piece pending, both chains' credits spent, other        0.019      0.024
total                                                               0.803      0.303
DATA products at the feed ports                                     15.197     15.697
``FIGURE products_per_cycle`` (A products taken in the window)      15.21      15.65
==================================================================  =========  =========

The two sums differ by the change of the A queue's content over the window. The row "no
row to deal" was the decoder's doing. It took 0.951 A beats a cycle, against one needed
for 16 products, because a deal read the row's first beat in the even A-queue SRAM ahead
of the decoder's write there (4.3% of cycles) and because no segment was free (0.7%). The
even SRAM was 99.5% busy. Once the deal read was gone the decoder waited for segments in
3.5% of cycles instead, since every row held its space until its END.

Three changes followed:

* The decoder keeps the first beat of each decoded row beside the row, and the deal hands
  it over, so a deal takes no SRAM access (engine only, about 560 registers).
* A row whose END holds no flag ends with its last DATA word sent as END, and the tile
  takes that word's entries and then the END. Rows that may restart, faulted rows and
  empty rows keep a separate END word (engine and tile).
* The tile shows ``res_qempty`` for each chain, and a pass whose spill queue is empty once
  its reads and lookups are done and at most two pieces are left cannot overflow. The
  feeder then rules out its restart and frees its A-queue space at once (engine and
  tile).

A START carried with the first DATA word was also tried. It raised the figure by less
than the run-to-run spread, since the chains' own START and END items then cap the rate
(16 x 152 / 154 = 15.8), and it was not kept.

The 3,000-cycle figure of the bench's run moves by about 0.1 with the seed, because it
counts A beats taken while the A queue fills or drains. The same runs with a 20,000-cycle
window (three seeds, mean) give the rate at which the engine computes.

=========================================  =========  ===============  ============
sustained run                              figure     figure, 12       20,000-cycle
                                                      seeds (mean,     window
                                                      least)
=========================================  =========  ===============  ============
before                                     15.21      15.12, 14.99     15.14
first beat kept with the decoded row       15.31      15.43, 15.31     15.44
and the END with the last DATA word        15.45      15.58, 15.45     15.60
and passes settled on ``res_qempty``       15.65      15.65, 15.53     15.69
=========================================  =========  ===============  ============

In the last of these the chains spend 0.20 of their 16 items a cycle on START and END,
0.08 on empty input and 0.02 to 0.03 on an END that waits for the shadow buffer. The
A-queue SRAMs are 93% busy, the queue holds 53.5 of its 64 segments on average, and the
decoder waits for a segment in 1.0% of cycles and for a chain in 0.8%.

Both testbenches pass every run on the changed RTL, and the sign-off command's design,
bench, coverage and mutant checks pass at both levels. The engine's mutants gave 26 of 30
caught (86.7%, bar 85%), so its row in signoff/pending is gone. Survivors 8, 10, 25 and 26
of run 06 survived again and still point at the same gaps of the bench. The tile's gave
three survivors (13, 92 and 93), and its survivor 29 of run 05, a stuck ``map_valid``, is
now caught. The other recorded figures moved from 12.33 to 13.06 (``outside_b10``) and
from 10.74 to 11.52 (``outside_long``). The tile testbench sends half of the rows that may
close with data that way, and checks ``res_qempty`` after each spill write and on an idle
tile; a tile whose flag stays high, or whose closing word is popped at once, fails every
tile run.

Synthesis of both levels, against the RTL before the change:

=======  =====================  =====================  =======================
level    cells                  registers              estimated slack
=======  =====================  =====================  =======================
tile     24,315 to 24,290       6,801 to 6,803         +1 ps, unchanged
engine   71,250 to 72,859       24,187 to 24,763       +10 ps to +15 ps
=======  =====================  =====================  =======================

The engine's worst estimated path is the one it had before (a bank's tag resolve into a
feeder's record gate). The tile's moved between two paths that it had before, both at
+1 ps and clear of the changed logic. Its chain input's new term in the FIFO pop lies on
the path from the spill count to the FIFO write pointer, at +13.7 ps with ideal clocks,
where the tile's worst path stays at +6.1 ps. The layouts and the sign-off timing were
not run on this RTL. The tile gains two output pins (``res_qempty``), so its layout,
views and sign-off are to be redone.
