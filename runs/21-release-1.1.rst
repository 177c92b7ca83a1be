Run 21: release run of run 20 from a clean checkout (release 1.1)
=================================================================

``make release THREADS=8`` in a fresh clone of commit 7eb120f with an empty ``build/``,
as in run 18: synthesis of both levels, both layouts to GDS and views with their ECO
stages, the floorplan, flow-results, Vt-mix, equivalence, scan and reset checks, the
sign-off command with ``--release`` on the tile and then on the engine, and the
project's flat timing, engine-view, static-drop and clock-slew checks. A CI trial of the
same commit ran beside it (33 minutes, passed).

The rebuild gave the GDS files of run 20 byte for byte (engine md5 ``acc95ccf``, tile
``3a6d258d``, the tile's being release 1.0's). Both whole runs ended in SIGNOFF PASS
under the release bars, the engine's against the record that run 20 renewed::

   figures: bench_tile_result_latency=10 synth_cells=24274 die_area_um2=7510.3 core_area_um2=7131.7 cell_area_um2=5093.2 wire_length_um=2.2166e+05 power_mw=19.094 period_ns=0.709 setup_slack_ns=0.031592 hold_slack_ns=0.010943 timed_endpoints=28629 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  ir           2 of 2 items passed, 1996 s
   PASS  mutants      2 of 2 items passed, 3239 s
   PASS  drc          3 of 3 items passed, 3986 s
   PASS  sdc          21 of 21 items passed, 4137 s
   figures: bench_products_per_cycle=15.65 synth_cells=74358 die_area_um2=1.3683e+05 core_area_um2=1.3477e+05 cell_area_um2=18788 wire_length_um=1.1709e+06 power_mw=278.18 period_ns=0.709 setup_slack_ns=0.017283 hold_slack_ns=0.009792 timed_endpoints=1.1468e+05 exceptions=15 excepted_endpoints=1548 max_delays_ns=0.709
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The engine's figures equal run 20's. Its bench runs took 45 s together, against the 40 s
that the sign-off command asks for (a note, not a failure). The mutant checks left the
same survivors as before: 13 at the tile, 6, 93 and 104 at the engine.

The project's own checks at the end of the run passed::

   0 of 10336 ports differ by more than 10.0 ps
   engine_compare: views func ss slack in ps: worst apb_pwrite hold -5.2 ps, 0 over 10.0 ps
   engine_compare: views func ff slack in ps: worst apb_pwrite hold -2.7 ps, 0 over 10.0 ps
   ir_share: engine VDD                       0.575% of 1.5%
   clock_slew: engine tt clk    30411 pins  clock pins up to   48.0 ps (u_feeder.u_records.u_gather_gate.u_icg/CLK) ...

``make release`` ended with exit 0 after 8,317 s (139 minutes). This commit is release
1.1.

``make handoff`` in the same checkout then wrote the 15 files of each level into
``build/handoff/``, with manifests that name commit 7eb120f (``v1.0-17-g7eb120f``). The
integration notes give the figures that release 1.1 changes from release 1.0 in their
section What release 1.1 changes.

Bus margins, clock and drop tables of release 1.1
-------------------------------------------------

The integration notes' per-port bus margins, hop, static-drop and clock-latency tables
were brought from release 1.0 to release 1.1 on run 20's layout. Before mixing sources,
the engine's files in run 20's ``build/flow/engine`` were compared by sha256 with those of
the release checkout and its hand-off set. The GDS (``74b93c11``), LEF, netlist, the
three SPEF files and the six Liberty views are equal, as are the tile's GDS
(``9c2753b0``) and the cell power of both levels' sign-off runs. The views were written
one corner to a session, since the flow's view rule runs ``flow/lib/views.tcl`` once for
each corner with only that corner set, and each view log reads only that corner's cell
libraries.

``make bus-margins`` is new. It times the views of ``build/flow/engine`` at SS and FF
with ``scripts/engine_timing.tcl``, counts each bus port's worst slack from the mean
register clock arrival in the engine's final stage log (``scripts/bus_margins.tcl``), and
runs ``scripts/bus_hop.tcl`` at both corners, all into ``build/bus/``. The commands run,
with 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - command
     - time
     - result
   * - ``make bus-margins THREADS=4``
     - 15 s
     - margins and hop, exit 0
   * - ``make engine-view-timing THREADS=4 ETIM=build/bus/etim``
     - 9.4 min
     - views against flat timing, identical to the checks of runs 20 and 21
   * - ``make ir-share THREADS=4 FTIM=build/rel11``
     - 10.3 min
     - static drop, identical to the checks of runs 20 and 21

The ``FTIM`` and ``ETIM`` settings only send the outputs to new folders. From
``build/bus/margins.txt``::

   rbus_in   hold   ff       -207.0    245.4    +38.4  rbus_in[403]
   rbus_out  hold   ff       +277.9    245.4    +32.5  rbus_out[51]
   # ff: mean clk arrival 245.4 ps over 24815 registers (final.log, final_clk_latency_ff)
   bus_hop: ss setup 264.2 ps (bit 9), hold 174.6 ps (bit 393), skew east minus west from -264.2 to +174.6 ps
   bus_hop: ff setup 463.5 ps (bit 9), hold 81.9 ps (bit 393), skew east minus west from -463.5 to +81.9 ps

and from ``make ir-share``::

   ir_share: engine power 223.2 mW
   ir_share: engine VDD                       0.575% of 1.5%
   ir_share: engine VSS                       0.583% of 1.5%
   ir_share: u_tile7 VDD with the engine's    0.749% of 3.0%

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - release 1.0 (runs 16, 18)
     - release 1.1 (runs 20, 21)
   * - flow's mean ``clk`` arrival over all registers, SS and FF
     - 411.2, 251.2 ps
     - 402.4, 245.4 ps
   * - ``rbus_in`` setup and hold at SS
     - +164.5, +88.2 ps
     - +175.6, +87.5 ps
   * - ``rbus_in`` setup and hold at FF
     - +294.4, +37.6 ps
     - +300.4, +38.4 ps
   * - ``rbus_out`` setup and hold at SS
     - +215.4, +67.9 ps
     - +231.0, +71.2 ps
   * - ``rbus_out`` setup and hold at FF
     - +322.5, +32.5 ps
     - +329.8, +32.5 ps
   * - bus ports, views against flat timing, SS and FF
     - 0.8, 0.5 ps
     - 0.7, 0.5 ps
   * - hop setup at SS, hold at FF
     - +234.9, +80.7 ps
     - +264.2, +81.9 ps
   * - static drop from the M9 pins, VDD and VSS
     - 0.46%, 0.38%
     - 0.58%, 0.58%
   * - sign-off IR check, VDD and VSS
     - 0.63%, 0.60%
     - 0.91%, 0.88%

The clock table's sign-off rows are read from the clocks check of this run's engine
report (``port_skew/func/SS/clk``: ``0.013734 ns (at most 0.03545) ... mean 0.4156; 0 of
2017 port registers over``), its flow rows from run 20's final stage log, and its arcs
from the ``min_clock_tree_path`` and ``max_clock_tree_path`` tables of run 20's views at
20 ps input transition. The power figure (278.2 mW) and the IR check (0.906% VDD,
0.876% VSS at ``u_aq1``) are this run's. No figure was left at release 1.0's.

``scripts/bus_margins.tcl`` fails, as it should, on a copy of the SS table with the hold
slack of ``rbus_in[403]`` set to -420 ps (margin -17.6 ps, exit 1), on a copy of the FF
table without ``rbus_out[100]``, on one where that bit reads INF, and on a log that gives
no mean arrival.

The sign-off slack check of this run counts the same budgets from a reference of its
own, and reads the bus ports differently. Its worst slacks are ``rbus_in`` setup +143.4
ps and hold +49.3 ps, ``rbus_out`` setup +268.6 ps and hold +100.8 ps at SS, and +281.9,
+16.6, +351.0 and +49.8 ps at FF. It reads input hold lower than the views counted from
the flow's mean by 38.2 ps (SS) and 21.8 ps (FF), which the port registers' mean (13.2
and 12.7 ps above the flow's) does not account for alone. The difference was not traced.
