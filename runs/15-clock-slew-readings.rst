Clock-pin slew: the sign-off command against the project's script
=================================================================

Run 09 left a disagreement. ``scripts/clock_slew.tcl`` read 63.4 ps at TT at the clock
pins of two clock gates (``u_row_gate`` of chains 0 and 2), while the sign-off command
read every clock pin within the 60 ps limit. The run-09 databases are no longer kept, so
the comparison below was made on run 11, with the sign-off command's whole engine run
(``build/signoff/engine``) and ``make clock-slew`` on the same layout.

What each one reads
-------------------

.. list-table::
   :header-rows: 1

   * -
     - sign-off command
     - ``scripts/clock_slew.tcl``
   * - pins
     - the 24,785 ``register`` rows of its TT timing table (``timing/func/TT/sta.tsv``):
       24,763 register clock pins, the 14 SRAM and the 8 tile clock pins, and no
       clock-gate pin
     - every pin that a clock reaches, clock-gate and SRAM clock pins included, sinks and
       tree pins apart
   * - parasitics
     - its own extraction at each corner (``parasitics/TT.spef``, written by OpenROAD)
     - the flow's extraction of the final database (``final.spef``), one file for all
       three corners
   * - corner
     - TT Liberty
     - TT Liberty

On the 24,771 clock pins of that table that the script also reads, the script reads between 1.5 ps less
and 2.9 ps more than the sign-off command (0.7 ps more on average). The worst register
pin is the same for both, ``u_feeder.gen_chain[6].u_feeder.gen_piece[0].segment[2]$_DFF_P_/CLK``,
at 41.1 ps (sign-off) and 42.4 ps (script). The script's worst pin of all is a clock gate,
``u_feeder.gen_bank[4].u_bank_ctrl.gen_tag[0].u_tag_gate.u_icg/CLK``, at 45.7 ps, which
the sign-off command's table does not hold.

Answer
------

The two disagreed in run 09 because they read different pins. The 63.4 ps pins were
clock-gate inputs, which the sign-off command's clock-pin slew table does not hold,
and the parasitics differ by a few picoseconds at most on the pins that both read. The
project's script is therefore the one that covers the clock gates, and it stays in
``make signoff`` for that reason. Both read every pin under the limit on run 11.
