===================================
Rajgir-SpGEMM integration notes
===================================

Rajgir-SpGEMM is handed to the accelerator's top level as the hard macro
``rajgir_engine``, which contains eight copies of the hard macro ``rajgir_tile``, 14
SRAMs and the engine's logic. The accelerator places 32 engines in a row, each
abutting its neighbours so that the 512-bit reduction bus passes straight from one
engine to the next. The engine's die is 778.464 x 175.770 um, so the row of 32 is
24,910.8 um long. The engine's ports, registers and protocols are given in the
interface specification, and its floorplan and budgets in the Rajgir-SpGEMM
specification.

The figures below come from release 1.0, whose layouts are those of run 16, built from
the RTL at commit 68c236f and rebuilt from a clean checkout in the release run (run 18),
unless another run is named. The run records hold the reports behind them. Release 1.1
(run 21) holds the layouts of run 20, and its figures stand in the next section and
wherever run 20 or 21 is named. Its netlists and tile are release 1.0's, and the
engine's floorplan and grid changed (runs 19 and 20).

What release 1.1 changes
========================

Run 19 gave the engine's via stacks from its M5 straps to its M8 straps fewer rows of
cuts. Run 20 moved the partial-sum SRAMs of tiles 2-3 and 4-5 (``u_psum1``,
``u_psum2``) to the die's west and east ends beside the tile row, and turned bank 5's
SRAM so that its pins face east. The outline, the bus pins, the supply pins, the
modes, the reset behaviour and the interface are unchanged; the south-edge pins moved
with the placement, and the timing views, SPEF and LEF are new.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - south-edge ports, run 20
     - pins
     - x (um)
   * - ``clk``, ``pclk``
     - 2
     - 411.228, 310.908
   * - ``rst_n``, ``prst_n``, ``scan_en``
     - 3
     - 321.525, 321.597, 411.237
   * - A stream
     - 66
     - 363.6 to 411.0
   * - AXI4 read master
     - 322
     - 281.9 to 476.9, except ``m_axi_rresp[0]`` at 1.9
   * - C stream
     - 514
     - 334.9 to 528.5
   * - APB3
     - 81
     - 291.7 to 322.7, except ``apb_paddr[1:0]`` and ``apb_pwdata[31:2]`` at 0.5 to 1.9
   * - ``scan_in``
     - 80
     - bits 0 to 55 from 73.6 to 705.9, bits 56 to 66 at 2.0 to 2.4, bits 67 to 79 at
       776.2 to 777.9
   * - ``scan_out``
     - 80
     - 481.6 to 527.6

The south edge holds the same 1,148 pins, 688 on M3 and 460 on M5.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - release 1.0 (run 16)
     - release 1.1 (run 20)
   * - setup at SS, hold at FF (sign-off slack check)
     - +19.4 ps, +9.1 ps
     - +17.3 ps, +9.8 ps
   * - bus hop between abutting engines, setup at SS and hold at FF
       (``scripts/bus_hop.tcl``)
     - +234.9 ps, +80.7 ps
     - +264.2 ps, +81.9 ps
   * - allowed clock skew s at the hop (east engine's arrival less the west's)
     - -234.9 to +80.7 ps
     - -264.2 to +81.9 ps
   * - ``clk`` to every register at SS and FF (flow)
     - 396.7 to 432.5, 242.2 to 268.1 ps
     - 382.7 to 431.1, 236.4 to 264.0 ps
   * - ``clk`` to the port registers, mean at SS, TT and FF (sign-off)
     - 421.6, 319.0, 261.2 ps
     - 415.6, 314.9, 258.1 ps
   * - ``clk`` port registers, largest offset from that mean at SS, TT and FF
     - 17.5, 18.3, 18.8 ps
     - 13.7, 9.8, 9.0 ps
   * - ``pclk`` to the port registers, mean at SS, TT and FF
     - 66.1, 48.2, 37.7 ps
     - 62.8, 46.7, 37.3 ps
   * - ``clk`` arcs of the views, min and max at 20 ps input transition, SS, TT, FF
     - 354.2, 455.3; 270.4, 343.6; 222.9, 284.1 ps
     - 350.2, 455.1; 266.3, 340.9; 218.8, 278.6 ps
   * - ``pclk`` arcs of the views, min and max at 20 ps input transition, SS, TT, FF
     - 49.1, 59.1; 37.4, 45.0; 30.2, 36.3 ps
     - 47.2, 60.0; 36.6, 46.3; 30.0, 38.1 ps
   * - static drop from the M9 pins at about 223 mW, VDD and VSS (``make ir-share``)
     - 0.46%, 0.38%
     - 0.58%, 0.58%
   * - tile cells with the engine's drop, worst copy, VDD and VSS
     - 0.75%, 0.62%
     - 0.75%, 0.62%
   * - sign-off IR check with the SRAMs' power from their views, VDD and VSS
     - 0.63%, 0.60%
     - 0.91%, 0.88%
   * - sign-off power at TT
     - 278.1 mW
     - 278.2 mW

Release 1.1's arcs are those of the rising clock edge. Run 20's views, read the same
way as release 1.0's in ``make engine-view-timing``, agree with flat timing of the
engine within 5.2 ps at SS and 2.7 ps at FF at every timed port but the two resets. The
top level balances its port registers to the mean of its own release's clock arrival,
415.6 ps after the engine's ``clk`` pin at SS for release 1.1.

Reduction bus and abutment
==========================

Engines placed in one row, all in the orientation R0 and at the same y, with their
outlines touching, join ``rbus_out`` of each engine to ``rbus_in`` of its east
neighbour where the pins meet on the shared edge, bit for bit on the same layer. The
top level routes none of these 512 wires. It connects only ``rbus_in`` of the west end
engine and ``rbus_out`` of the east end engine. An engine flipped about either axis
no longer meets its neighbours' bus pins.

The bus is registered at each engine's entry (west), once in each tile and at the exit
(east), which is exactly 10 ``clk`` cycles an engine and 320 cycles across the row.
The engine does not read the bus, and neither reset touches it. Its registers are in
the scan chains, so a scan shift overwrites what it holds.

A hop from one engine's exit register to the next engine's entry register crosses only
the pins at the shared edge. Each engine meets a budget of 250 ps on each bus port,
counted from the mean clock arrival at its port registers, with minimum delays of 0.
With both engines clocked alike, the hop then takes at most 500 ps of the 688 ps left
after the setup uncertainty, and each engine meets hold on its own side.

The margins below are the worst of the 512 bits of each port, read from the views of
run 20 (release 1.1) alone, each corner's view written in a session of its own. They are
counted against the 250 ps budgets from the mean register clock arrival that the flow
reports for run 20, 402.4 ps at SS and 245.4 ps at FF over 24,815 registers
(``final_clk_latency`` in the engine's final stage log). The views' port slacks count
the port delays from the clock edge at the engine's ``clk`` pin, so that mean is taken
off the setup slack of ``rbus_in`` and the hold slack of ``rbus_out`` and added to the
other two. ``make bus-margins`` does this and writes the table to ``build/bus/``. In
``make engine-view-timing`` (run 20), flat timing of the engine gives the same bus port
slacks within 0.7 ps at SS and 0.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - port
     - check
     - SS
     - FF
   * - ``rbus_in``
     - setup
     - +175.6 ps
     - +300.4 ps
   * - ``rbus_in``
     - hold
     - +87.5 ps
     - +38.4 ps
   * - ``rbus_out``
     - setup
     - +231.0 ps
     - +329.8 ps
   * - ``rbus_out``
     - hold
     - +71.2 ps
     - +32.5 ps

The sign-off slack check of the release run (run 21) counts the same budgets from a
reference of its own and reads the bus ports differently: ``rbus_in`` setup +143.4 ps
and hold +49.3 ps at SS and hold +16.6 ps at FF, ``rbus_out`` setup +268.6 ps at SS
and hold +49.8 ps at FF. Its input hold is lower than the table's by 38.2 ps at SS and
21.8 ps at FF, and the difference was not traced. A top level that takes a port margin
from this section should take the smaller of the two figures.

Two abutting engines, read by their views with the west ``rbus_out`` joined to the
east ``rbus_in`` and one clock reaching both clock pins at the same instant, have a hop
setup slack of +264.2 ps at SS and a hop hold slack of +81.9 ps at FF
(``scripts/bus_hop.tcl`` on the views of run 20, run by ``make bus-margins``). With the
skew s taken as the clock arrival at the receiving (east) engine's pin less that at the
sending engine's pin, the hop holds for -264.2 ps <= s <= +81.9 ps. The receiving
engine's clock may therefore come at most 81.9 ps later (hold at FF) or 264.2 ps earlier
(setup at SS) than its neighbour's. The top level's own variation on the two clock paths
comes out of this range.

Power
=====

The engine's supply pins are its M9 straps, 144 for VDD and 144 for VSS. Each is
0.544 um wide and runs from y = 1.071 um to y = 174.699 um. The straps of each net
are on a 5.4 um pitch, VDD from x = 3.852 um and VSS from x = 2.808 um. Inside the
engine, the M9 and M8 straps reach the cells' M5 straps and the tiles' M6 supply pins
through via stacks where they cross.

The abstract obstructs M9 over the whole outline, so the accelerator's grid lands on
the straps from above, through V9 from straps on Pad, the kit's top layer. Both
analyses below feed the engine at all of its M9 pins as ideal supplies, so the
accelerator's grid must reach every strap, often enough that its own drop along the
strap stays within its budget.

Static IR drop is limited to 3% per rail from the engine's supply pins to any cell,
shared as 1.5% from the M9 pins to the tiles' M6 pins and 1.5% inside each tile, with
2.0 mW for each SRAM. The drop of the accelerator's grid down to the M9 pins is not
part of that limit and adds to it.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - static drop
     - VDD
     - VSS
     - source
   * - engine, from its M9 pins, at 223.2 mW
     - 0.58%
     - 0.58%
     - ``make ir-share``, run 20
   * - tile cells, with the engine's drop (worst copy ``u_tile7``)
     - 0.75%
     - 0.62%
     - ``make ir-share``, run 20
   * - engine, SRAM power from their views (3.9 mW each)
     - 0.91%
     - 0.88%
     - sign-off IR check, runs 20 and 21

``make ir-share`` takes the cell power of the engine's and the tile's sign-off runs and
2.0 mW for each SRAM. Its worst drop in the engine is at a clock-tree buffer, and that of
the sign-off IR check is at the SRAM ``u_aq1``. The sign-off power check gives 278.2 mW an
engine at TT (runs 20 and 21), with each tile counted at the 19.09 mW of the tile's own
run, about 8.9 W for the row of 32. The SRAM share of it is an estimate.

Clocking
========

``clk`` (709 ps) drives all core logic and the bus. ``pclk`` (10 ns) is asynchronous to
``clk`` and drives only the APB registers. Every crossing between the two is a
handshake through synchronizers inside the engine, and the top level only declares the
two clocks asynchronous.

The specification holds the engine's tree to at most 650 ps from the ``clk`` pin to
any register, tiles included, with at most 120 ps of skew. The views carry the latency as minimum and maximum
clock-tree path arcs on ``clk`` and ``pclk``, indexed by the input transition, and
the top level's tree takes each engine's clock pin as a sink with that insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 14 12

   * - clock latency from the engine's pin (ps)
     - SS
     - TT
     - FF
     - source
   * - ``clk`` to every register, spread
     - 382.7 to 431.1
     -
     - 236.4 to 264.0
     - flow, run 20
   * - ``clk`` to every register, mean
     - 402.4
     -
     - 245.4
     - flow, run 20
   * - ``clk`` to the port registers, mean
     - 415.6
     - 314.9
     - 258.1
     - sign-off, run 21
   * - ``clk`` port registers, largest offset from that mean
     - 13.7
     - 9.8
     - 9.0
     - sign-off, run 21
   * - ``pclk`` to the port registers, mean
     - 62.8
     - 46.7
     - 37.3
     - sign-off, run 21
   * - ``clk`` arcs of the views, min and max, at 20 ps input transition
     - 350.2, 455.1
     - 266.3, 340.9
     - 218.8, 278.6
     - views, run 20
   * - ``pclk`` arcs of the views, min and max, at 20 ps input transition
     - 47.2, 60.0
     - 36.6, 46.3
     - 30.0, 38.1
     - views, run 20

The sign-off rows come from the clock check of the release 1.1 run (run 21), over the
2,017 ``clk`` and 42 ``pclk`` port registers of the functional mode. The flow rows are
those of run 20's final stage, over 24,815 registers. The arcs are those of the rising
clock edge in run 20's views, which are the release 1.1 hand-off views byte for byte, and
the late and early view of each corner carry the same arcs. The port registers' mean is
13.2 ps above the mean over all registers at SS and 12.7 ps above it at FF. Margins
counted from the flow's mean, as the bus margins above are, therefore read that much
higher on input setup and output hold, and that much lower on input hold and output
setup, than margins counted from the port registers' mean.

The engine's port budgets (AXI4 355 ps, A and C 285 ps, reduction bus 250 ps, APB 4 ns)
count from the mean clock arrival at its port registers. The engine therefore expects
each top-level register that faces one of its ports to be clocked at that mean (415.6
ps after the engine's ``clk`` pin at SS in run 21). Skew from that instant comes out of
the top level's side of the path.

Resets
======

``rst_n`` (core, also the AXI4 link reset) and ``prst_n`` (APB) are active low. Each may
be asserted asynchronously and released at any time, since each is released through a
two-flop synchronizer in its own domain. Each must be held for at least 4 ``pclk``
cycles and 16 ``clk`` cycles, 40 ns with the functional clocks, alone or together, and
a shorter low pulse is not a valid reset. Every output that accepts or offers a
transfer goes low within a gate delay of the assertion. After the release the ports
stay as in reset for two more cycles of their domain.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - port
     - ``rst_n`` alone
     - ``prst_n`` alone
   * - A stream
     - ``a_ready`` low, and rows in flight are lost. The source need not be reset with
       the engine. While ``rst_n`` is asserted the source may drop ``a_valid`` and its
       beat, and the first beat that it offers after the release must be the first
       beat of the interrupted matrix, which is the oldest one with a C row whose
       row-last beat had not been accepted (interface specification, A stream).
       ``a_ready`` rises once the configuration copy has arrived.
     - no effect. The core keeps its configuration copy until the end of the matrix.
   * - C stream
     - ``c_valid`` low, and beats not yet taken are lost. The engine may drop
       ``c_valid`` and its beat, and the sink need not be reset with the engine.
     - no effect
   * - AXI4
     - ``m_axi_arvalid`` and ``m_axi_rready`` low. The interconnect port that serves
       the engine must be reset with ``rst_n``, as AXI4 requires of both sides of a
       link, so that no beat of an earlier burst arrives after the release.
     - no effect
   * - APB3
     - STATUS[0] reads 1 within 3 ``pclk`` cycles. A CMD transfer in progress ends with
       PSLVERR, and so do CMD writes until the APB side sees the release. CTRL keeps
       its value. Counters and error records are cleared. STATUS[1] is cleared from
       the cycle in which STATUS[0] reads 1, and the snapshot registers then read 0
       until the next SNAPSHOT completes, so a read that overlaps the assertion
       returns either the last snapshot or 0.
     - CTRL returns to 0x0000_0003 and STATUS[1] to 0, and the snapshot registers read
       0 until the next SNAPSHOT completes. A CMD in flight is carried out or
       dropped, never repeated.
   * - reduction bus
     - no effect
     - no effect

The full behaviour, including both resets together and a transfer in the first cycle
after each release, is in the interface specification (Resets). A scan shift leaves
every register in an arbitrary state, so both resets are applied before functional use
after scan, as at power-up. The sign-off gate-level simulations of runs 16, 18 and 21 (12
tests on the routed netlist, each from all ones and from three random start states) pass
from such states.

Scan and modes
==============

Scan is mux-D, with 80 chains on ``scan_in`` and ``scan_out``. Bit 7t + k is chain k
(0 to 6) of tile t, and bits 56 to 79 are the engine's own chains. Chain 79 holds the
52 flops of the ``pclk`` domain and is clocked by ``pclk``, and every other chain by
``clk``. In runs 16 and 20 the engine's chains 56 to 77 hold 1,079 flops each, chain 78 holds
1,061 and the tile chains 970 or 972, so a full load takes 1,079 shift cycles, 10.79
us at the shift rate. ``scan_out`` is the AND of ``scan_en`` with the chain's last
flop and stays low in functional operation.

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - mode
     - clocks
     - case analysis
     - ports
   * - ``func``
     - ``clk`` 709 ps, ``pclk`` 10 ns
     - ``scan_en`` = 0
     - ``scan_in`` and ``scan_out`` are false paths. ``rst_n`` and ``prst_n`` are
       bounded by 709 ps to their synchronizers, with no hold check.
   * - ``shift``
     - both 10 ns
     - ``scan_en`` = 1, ``rst_n`` = 1, ``prst_n`` = 1
     - every port at 40% of the shift period

The top level holds the same pins at the same values in its own constraints of each
mode. The SDC of each mode is part of the hand-off set.

Reading the timing views
========================

Each corner has a late view for setup and an early view for hold. A static timing
session reads the late view as the maximum library and the early view as the minimum
library for that corner, and loads one corner at a time. Reading the late view alone
gives hold from the engine's outputs with the late clock-to-output, which is
optimistic.

The views already contain the engine's 5% derates on the paths inside it, each delay
derated once. The top level must not derate the engine instances again, and derates
only its own cells and nets. Read this way, the engine's views give every port the slack
of the engine's flat timing within 5.2 ps at SS and 2.7 ps at FF, the worst being the
hold of ``apb_pwrite`` (``make engine-view-timing``, runs 20 and 21). The reset inputs are the
exception. Each is bounded by a maximum delay of one core period that ignores clock
latency, which no Liberty arc can carry, so the top level holds ``rst_n`` and
``prst_n`` to that bound and not to the views' setup arcs. The engine closes against
the tile's views, whose port-path slacks agree with flat timing within 1.1 ps at SS and
0.8 ps at FF (``make flat-timing``, runs 20 and 21).

Throughput and overflow
=======================

The engine sustains 16 products a cycle only inside the envelope that the specification
states (Throughput envelope). In the host's terms the conditions are:

* ``a_valid`` is always high and ``c_ready`` always high.
* B rows average 16 entries or more, and the B rows of a matrix are few enough to stay
  resident in the banks once fetched (32 segments of 16 entries a bank). Tags are
  cleared at each matrix end, so each matrix fetches its B rows again.
* Each output row has at most 20 distinct columns (``SLOTS``).
* An output row of e entries has at least 16 x ceil(e/10) products (32 for 11 to 20
  entries), and 8e on average.
* Rows have at most about 16 nonzeros, since the A queue frees its space in order and
  longer rows leave chains idle.
* The B rows resident in a bank differ in byte-address bits [12:5], because the tag
  lookup takes a cycle for each resident piece that agrees in those bits.

The engine testbench's sustained workload, built inside the envelope, gives 15.65
products a cycle against the goal of 15.5 (sign-off bench figure, run 07). Just outside
it, B rows of 16 and 10 entries give 13.06 and rows of 24 nonzeros give 11.52 (run 07).
B rows at a stride of 8 KB, which agree in those address bits, give 6.81 (the
testbench's stride run on the RTL of commit b069817).

A row's spill queue holds 64 words. A row of at most 20 distinct columns, or of at
most 84 products (the sum of its nonzeros' B row lengths), never overflows. Beyond
that an A pass overflows exactly as the specification states (Spill queue), and the
queue limits spilled products, not distinct columns. A row restarts after an overflow,
and always completes, when CTRL.ALLOW_RESTART was 1 at the start of its matrix and the
row has at most 128 nonzeros (specification, Restart permission and limit). Any other
row that overflows ends with status overflow on its last C beat, one error record of
kind 2 and a count in OVERFLOW_ROWS, unless it is also faulted, and its C row holds
only the columns below its boundary. A row whose nonzeros all use one B row of 21
entries, for example, overflows from 65 nonzeros with ALLOW_RESTART at 0 and from 129
with ALLOW_RESTART at 1. A host that cannot bound its rows this way checks the status
of each C row, or OVERFLOW_ROWS and the error records after each matrix.

Row numbers are 16 bits. The engine does not deal a row 32,768 or more rows ahead of a
row still in flight, so a row that stays in flight for long can stall the A stream
(interface specification, A stream).

Limits and open items
=====================

* Release 1.0 holds the layouts of run 16, built from the RTL at commit 68c236f, which
  holds the dealer's row-number window, the snapshot registers without core reset (the
  APB behaviour in `Resets`_) and the tile without ``res_chain``. Its release run from a
  clean checkout (run 18) ended in SIGNOFF PASS at the tile (setup +31.6 ps, hold
  +10.9 ps, die 7,510.3 um2) and at the engine (setup +19.4 ps at SS, hold +9.1 ps at
  FF, die 136,831 um2), with nothing open.
* Release 1.1 holds the layouts of run 20, from the same RTL and netlists. Its release
  run from a clean checkout (run 21) ended in SIGNOFF PASS at the tile (as release 1.0)
  and at the engine (setup +17.3 ps at SS, hold +9.8 ps at FF, die 136,831 um2), with
  nothing open, and ``make handoff`` built its views. The engine's worst setup path
  is the replay word from ``u_psum2`` at the east end to tile 4.
* The engine's setup margin is +16.2 ps at SS in the flow and +19.4 ps in the sign-off
  slack check. The ECO stage repairs to a 15 ps margin, above the flow's 10 ps, because
  a rebuild moves the engine by several picoseconds.
* Global routing of the engine still overflows before repair: by 7,584 tracks in
  release 1.0, most of it over the columns of ``u_bank2``, ``u_psum1`` and ``u_bank5``
  (run 16), and by 1,261 tracks in release 1.1, in the upper part of the band below the
  tile row (run 20). Detailed routing clears it with no router violation. Taking the
  supply stacks off the SRAMs cut it to 4,525 tracks but raised the static drop at the
  SRAMs to 6.1% (run 17), so that grid was not taken.
* The engine's views derate each delay once from run 13 on. The tile part of a path is
  no longer derated twice in their clock-tree and scan-out arcs.
* The removal of registers that hold only constants or copies of other bits was
  prepared but not taken. It takes 1,381 cells out of the engine's own logic in
  synthesis, but the engine laid out from that netlist with the present scripts read
  -229.6 ps at SS at global route after repair (run 16).
* The SRAMs are abstract macros with typical timing only and no layout. Their timing,
  power and drop figures are estimates, and their cells are empty in the GDS.
* The kit has no LVS deck, so the sign-off LVS check traced the GDS's metal and vias
  to the cells' pins and extracted no devices. The sign-off DRC deck ran on 281 of the
  engine's 1,404 windows and left 258,510 markers in 20 rules that stock blocks also
  break, which it does not judge (runs 16 and 18).
* Sixteen products a cycle hold only inside the envelope above, and a row can end with
  status overflow with few distinct columns.
