Run 03: first whole sign-off run of the tile
============================================

The sign-off command ran whole on the routed tile of run 02's flow, with the tile netlist
of 21,390 cells (SLOTS = 16, before the package moved to 20). It took 766 s and ended in
SIGNOFF FAIL: 22 checks passed, 5 failed. Figures from the run::

   setup_slack_ns=0.036173 hold_slack_ns=-0.009557 power_mw=16.054
   die_area_um2=6484.3 cell_area_um2=4312.3 wire_length_um=1.9198e+05

Passed: placement, grid, size, design, lvs, parasitics, corners, equiv, rtl, coverage,
crossings, bench, routing, power, ir (0.163%), drc, mutants, exceptions, clocks,
constrained, sdc, lock.

Failures
--------

::

   FAIL  slack        hold/shift/FF: -0.009557 ns, rbus_in[453] to u_rbus.q[453]$_DFF_P_/D;
                      235 of 12066 endpoints miss
   FAIL  electrical   port_buffers: 15 ports meet logic with no buffer or pad between:
                      feed_chain, feed_kind[0], feed_kind[1], feed_mask[0], feed_mask[1] and 10 more
   FAIL  structure    unread_input: 32 unread inputs not listed: feed_data[24] ... and 27 more
   FAIL  gatesim      every run, synthesized and final netlists, first mismatch at 0.355 ns
                      (cycle 0): chain 0 returned more credits than words sent
   ERROR record       runs/signoff.csv has no row for tile

Diagnosis and fixes
-------------------

- Hold in shift mode: the flow repaired hold in the functional mode only, and the bus
  inputs go straight to the bus registers. Hold repair now also runs the shift
  constraints at both corners.
- Port buffers: the flow buffered only some ports. A buffer now stands at every port.
- Unread inputs: the top byte of each B entry and the top 16 bits of a spill word are
  zero or unused by the formats. They are listed with that reason in the tile's
  sign-off configuration.
- Gate-level runs: the tile testbench raised its reset 1 ns after time zero, so the first
  clock edge judged outputs of the random start state. The reset now falls 1 ps after
  time zero, before any edge. The engine bench had the same start.
- Record: a row is written by a whole run with --record once the run passes.

Not rerun whole since these fixes; the partial runs after them are in the later records.
