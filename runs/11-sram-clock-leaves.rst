Run 11: SRAM clock pins on leaf buffers of their own
====================================================

The engine's whole sign-off run of run 10 failed one item: clock-pin slew at TT, 63.1 ps
against the limit of 60 ps, at four registers of the C collector
(``u_collector.beat_row[1][11]`` the worst).

Cause
-----

Run 10's record put the miss down to the final stage's clock-driver swap, which acts on
slew at SS above 68 ps, and said that these pins stayed under that at SS. That was wrong.
A session on the run-10 database (SS and FF, the final SPEF) read 87.1 ps at SS at
``u_collector.beat_row[1][11]/CLK``, and its leaf driver (``clkbuf_leaf_17_clock_branch_3``)
had already been swapped to ``BUFx6f_ASAP7_75t_SL``. The sign-off run read 85.5 ps at SS
and 63.1 ps at TT at the same pin. The swap was made and did not suffice.

The leaf net had 21 loads, and one of them was the clock pin of ``u_psum1``'s SRAM. The
clock stage hangs each SRAM clock pin on the leaf net of the nearest register after the
tree is built, and an SRAM clock pin is 25 fF in its view, against about half a
femtofarad for a register's. Each of the 14 SRAMs loaded one register leaf so. Of the 21
register clock pins over 55 ps at TT in the run-10 sign-off run, the run-10 netlist puts
20 on the leaf that carries ``u_psum1``'s SRAM and the last (55.8 ps) on the leaf that
carries ``u_bank2``'s.

Fix
---

``flow/engine/clock.tcl`` now gives each SRAM clock pin a buffer of its own. It is the
same cell as the leaf buffer of the nearest ungated register, driven from the same net
as that leaf buffer and placed at that register, so the SRAM is still clocked from the
register tree, one stage beside its registers. The clock stage reports each such buffer
(``clock_u_psum1.u_macro own BUFx6f_ASAP7_75t_L beside clkbuf_leaf_17_clock_branch_3``).

With the layout redone from the tree (first pass, commit 27ca631), the flow's final
stage left one setup miss at SS, -2.5 ps, from
``u_feeder.gen_chain[5].u_feeder.piece_read[1]`` to the enable of the chain-4 feeder's
release clock gate. A run of the sign-off command's slack and clocks checks on that
layout read the same path at -0.7 ps, and clock-pin slew at TT at most 41.1 ps at any
register, with the clocks check passing. The repair on extracted wires had only sized
cells on that path and stopped there.

``flow/lib/finish.tcl`` (commit 3cd831d) now swaps the register that launches each setup
miss left after that repair to the SLVT cell of the same footprint, which needs no new
routing, and takes the swap back where hold from that register at any scene falls under
the hold margin. Tried by hand on the first-pass database first: the path gained 16.5 ps
(+14.0 ps), the worst setup slack became +1.7 ps at another endpoint, and hold from the
swapped register was +13.8 ps at FF. With a margin of 15 ps the same session took the
swap back and reported it, so that branch was seen to work. The tile's final stage ran
again with the new step, swapped nothing, and its GDS, views and netlist are byte for
byte those of run 09.

Results
-------

``make flow-tile flow-engine THREADS=8`` at commit 3cd831d.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Engine setup, flow (SS)
     - +6.0 ps
     - +1.7 ps
   * - Engine hold, flow (FF)
     - +10.1 ps
     - +10.2 ps
   * - Overflow before repair
     - 9,806
     - 9,888
   * - Engine clock, flow (SS)
     - 415.7 to 456.4 ps, 40.7 ps skew
     - 411.7 to 454.6 ps, 42.9 ps skew
   * - Engine clock, flow (FF)
     - 252.9 to 285.4 ps, 32.5 ps skew
     - 250.4 to 280.2 ps, 29.8 ps skew
   * - Clock drivers swapped to SLVT, launch registers swapped
     - 30, none (no such step)
     - 4, 1
   * - Router DRC
     - 0
     - 0
   * - Clock-pin slew, ``make clock-slew`` (TT, clock pins)
     - not run
     - 45.7 ps (a clock gate of bank 4); 58.2 ps at SS
   * - Ports over 10 ps, views against flat (``make flat-timing``)
     - none; worst 1.5 ps (SS), 0.7 ps (FF)
     - none; worst 1.4 ps (SS), 0.7 ps (FF)
   * - Worst flat port slack without reconvergence credit
     - -4.6 ps (SS), +0.3 ps (FF)
     - +9.8 ps at u_tile4/res_sum[19] (SS), +5.6 ps at u_tile7/rbus_out[439] (FF)

Run 10's record and the README gave the engine's clock as 409 to 460 ps with 50.8 ps of
skew. Those figures came from an older report in the build folder, not from run 10's
final stage, whose own figures are in the table above.

``make clock-slew`` counts every clock pin, clock gates among them; the sign-off
command's slew item counts register clock pins, which is why the two maxima name
different pins.

Engine sign-off
---------------

The sign-off command ran whole on the engine of this run, with ``--record``, at commit
d1de1d6 (layout of commit 3cd831d, ``signoff/pending`` empty), in 68 minutes on eight
jobs::

   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
   record
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed

   figures: synth_cells=73677 cell_area_um2=18742 wire_length_um=1.2209e+06
   power_mw=283.65 period_ns=0.709 setup_slack_ns=0.003305 hold_slack_ns=0.009187

Setup slack is +3.3 ps and hold slack +9.2 ps. The run's timing tables give register
clock-pin slew of at most 41.1 ps at TT (53.7 ps at SS, 37.2 ps at FF). Mutants: 30 of 30
drawn caught and 17 of 20 control, the survivors 93, 104 and 107 as in
``tb/README.rst``. The tile's layout is that of run 09, whose whole run ended in
SIGNOFF PASS, and the levels check passed.

Setup margin is thin: +3.3 ps at sign-off and +1.7 ps in the flow, against +13.6 ps and
+6.0 ps in run 10. The flow's repair leaves its last few picoseconds to sizing on routed
wires, and small changes upstream move the worst path by several picoseconds either way.

A CI trial (``make ci`` through ``.ci/run`` on a clean clone with an empty HOME) at commit
0d01ecc passed in 34 minutes. Its engine and tile GDS were byte for byte those of the
signed-off layout above. In the same trial, equivalence of both routed netlists, scan shift
through all 7 tile and 80 engine chains, and the four-state reset runs passed on the run-11
netlists.
