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
