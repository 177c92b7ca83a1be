===================================
Rajgir-SpGEMM integration notes
===================================

Rajgir-SpGEMM is handed to the accelerator's top level as the hard macro
``rajgir_engine``, which contains eight copies of the hard macro ``rajgir_tile``, 14
SRAMs and the engine's logic. The accelerator places 32 engines in a row, each
abutting its neighbours so that the 512-bit reduction bus passes straight from one
engine to the next. The engine's ports, registers and protocols are given in the
interface specification, and its floorplan and budgets in the Rajgir-SpGEMM
specification.

Hand-off views
==============

Both levels are delivered with the same set of views. The Makefile builds them from a
clean checkout. They are generated files and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - view
     - content
     - files for level L (``rajgir_tile``, ``rajgir_engine``)
   * - GDS
     - final layout, standard cells merged, the tile's layout merged into the engine's
     - ``L.gds``
   * - LEF
     - abstract with outline, pins, obstructions and supply pins
     - ``L.lef``
   * - Liberty
     - timing model with clock latency included, one late and one early view per
       corner
     - ``L_ss_late.lib``, ``L_ss_early.lib``, and likewise for ``tt`` and ``ff``
   * - netlist
     - routed Verilog netlist, the engine's with the tiles and SRAMs as instances
     - ``L.v``
   * - SPEF
     - parasitics extracted from the final layout, one file per corner
     - ``L_ss.spef``, ``L_tt.spef``, ``L_ff.spef``
   * - SDC
     - constraints for the modes ``func`` and ``shift``
     - ``L_func.sdc``, ``L_shift.sdc``

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The
kit's ``fakeram_256x64`` and ``fakeram7_128x64`` are abstract macros with a typical
timing view only. The kit has no layout for them, so the SRAM instances stay empty
cells in the GDS. Their timing carries a 10% derate, and figures that rest on them are
estimates.

Pins and edges
==============

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - level
     - edge
     - pins
   * - tile
     - west
     - ``rbus_in`` (512), in a band of about 29 um along the north part of the edge,
       on M4 and M6 at a two-track pitch
   * - tile
     - east
     - ``rbus_out`` (512), each bit at the y of the same bit of ``rbus_in``
   * - tile
     - south
     - all other ports (316), on M5
   * - engine
     - west
     - ``rbus_in`` (512), at the offsets of the tiles' bus pins
   * - engine
     - east
     - ``rbus_out`` (512), each bit at the y of the same bit of ``rbus_in``
   * - engine
     - south
     - clocks, resets, scan, AXI4, A, C and APB (1,132), on M5 and M7 in the gaps of
       the SRAM row, the AXI, A and C pins within about 150 um of the middle

The tile routes on M1 to M6 and the engine on M1 to M7. The engine's LEF obstructs
M1 to M7 over its outline and carries its M8 and M9 straps. The top level routes its
signals around the row of engines.

Reduction bus and abutment
==========================

Each bus output pin sits at the same offset as its input pin on the opposite edge, at
both levels. Engines placed side by side with their outlines touching therefore join
``rbus_out`` of one engine to ``rbus_in`` of the next where the pins meet on the
shared edge, with no routing by the top level. The bus is delayed by exactly 10
``clk`` cycles through each engine, is registered at the engine's entry and exit, and
has no reset. Each engine meets a budget of 250 ps on each bus port, counted from the
mean clock arrival, so the path from one engine's exit register to the next engine's
entry register takes at most 500 ps of the 688 ps left after uncertainty.

Power
=====

The tile's supply pins are its M6 straps, VDD and VSS. The engine reaches them from
its M8 and M9 straps through via stacks where the straps cross. The engine's supply
pins are its M9 straps, and the top level connects to them from above.

Static IR drop is at most 3% per rail inside the engine, with 1.5% from the engine's
M9 pins to the tiles' M6 pins and 1.5% inside each tile, counted with 2.0 mW for each
SRAM. The drop of the accelerator's own grid down to the engine's M9 pins comes on top
of this and is the top level's to budget.

Clocking
========

``clk`` enters on the south edge and drives the core logic and the bus, with at most
650 ps from the pin to any flop (tile flops included) and 120 ps of skew. The Liberty
views carry this latency, and the top level balances its tree to the engine's clock
pin by the latency in the views. ``pclk`` is asynchronous to ``clk`` and drives only the
APB registers. Each crossing between the two has a synchronizer inside the engine,
and no path between them needs a constraint at the top level beyond declaring the
clocks asynchronous.

In scan shift (``shift``) both clocks run at 10 ns, ``scan_en`` is high and both
resets are held inactive. The 80 ``scan_in`` and ``scan_out`` bits each form one
chain, 56 of them through the tiles, and ``scan_out`` is low while ``scan_en`` is low.

Resets
======

``rst_n`` and ``prst_n`` may be asserted asynchronously and released at any time, since
each is released through a synchronizer in its own domain. Each must be held for at
least 4 ``pclk`` cycles and 16 ``clk`` cycles, 40 ns with the functional clocks.
``rst_n`` is also the reset of the AXI4 link, and the interconnect port that serves
the engine must be reset with it. The A source and the C sink need not be reset with
the engine, but rows in flight are lost, and the A stream must start again at the
first row of the interrupted matrix.

A core reset does not clear the snapshot registers, since ``pclk`` reads them without a
synchronizer. The APB side instead reports the snapshot invalid (STATUS[1] = 0) from
the cycle in which it reports the core in reset, and the snapshot registers read 0
until software writes SNAPSHOT again. A read that overlaps the assertion of ``rst_n``
returns either the last snapshot or 0.

Reading the timing views
========================

Each corner has a late view for setup and an early view for hold. A static timing
session reads the late view as the maximum library and the early view as the minimum
library for that corner, and loads one corner at a time. Reading the late view alone
gives hold from the engine's outputs with the late clock-to-output, which is
optimistic.

The views already contain the engine's 5% derates on the paths inside it. The
top level must not derate the engine instances again, and derates only its own cells
and nets. Port-path slacks from the views are held to within 10 ps of flat timing at
SS and FF. The port budgets that the views assume are those of the engine's SDC: AXI4
355 ps, A and C 285 ps, the reduction bus 250 ps and APB 40% of its period, each
counted from the mean clock arrival at the registers.
