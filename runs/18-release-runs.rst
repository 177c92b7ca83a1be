Run 18: release runs from a clean checkout
==========================================

A release run is ``make release THREADS=8`` in a fresh clone whose ``build/`` is an empty
folder. It synthesizes both levels, lays them out to GDS and views with the ECO stages,
runs the floorplan, flow-results, Vt-mix, equivalence, scan and reset checks, then the
sign-off command with ``--release`` on the tile and then on the engine, and last the
project's flat timing, engine-view, static-drop and clock-slew checks. The machine had
15 cores, and other runs went on beside each release run.

Constraint sessions
-------------------

The engine's slow-corner constraint audit times each of its 2,098 ports on its own,
before and after the exceptions. On run 16 it had been 92% through when the 60-minute
time-out ended it, twice. The engine's configuration now sets ``patience = 3``, which
the sign-off command offers for a large design and which triples each time-out. With
it, an ``--only sdc,exceptions,clocks,constrained --record`` run on run 16 passed all
four in 78 minutes, and its figures (15 exceptions, 1,548 excepted and 114,684 timed
endpoints) went into the record.

At commit 027ae4c, layouts of run 16
------------------------------------

Both levels rebuilt to the layouts of run 16 (the tile's GDS and the engine's flow
figures are the same), and both whole runs ended in SIGNOFF PASS under the release bars::

   figures: bench_tile_result_latency=10 synth_cells=24274 die_area_um2=7510.3 ... setup_slack_ns=0.031592 hold_slack_ns=0.010943 timed_endpoints=28629 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 3908 s
   PASS  drc          3 of 3 items passed, 4345 s
   PASS  sdc          21 of 21 items passed, 4887 s
   figures: bench_products_per_cycle=15.65 synth_cells=74358 die_area_um2=1.3683e+05 ... power_mw=278.11 period_ns=0.709 setup_slack_ns=0.019405 hold_slack_ns=0.009108 timed_endpoints=1.1468e+05 exceptions=15 excepted_endpoints=1548 max_delays_ns=0.709
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 16 minutes and the engine's 82, most of it in the constraint audit.
Coverage was 99.6% of lines and 99.5% of branches at the tile, 99.5% and 99.3% at the
engine. The mutant checks caught 29 of 30 and 20 of 20 at the tile (survivor 13), and
29 of 30 and 18 of 20 at the engine (survivors 6, 93 and 104), as in run 16. The engine's
bench runs took 50 s together on the loaded machine, against the 40 s that the
sign-off command asks for.

The project's own checks at the end of the run passed::

   0 of 10336 ports differ by more than 10.0 ps
   engine_compare: views func ss slack in ps: worst apb_pwrite hold -5.5 ps, 0 over 10.0 ps
   engine_compare: views func ff slack in ps: worst apb_pwrite hold -2.9 ps, 0 over 10.0 ps
   ir_share: engine VDD                       0.460% of 1.5%
   ir_share: u_tile7 VDD with the engine's    0.749% of 3.0%
   clock_slew: engine tt clk    31181 pins  clock pins up to   40.8 ps (u_feeder.gen_chain[13].u_feeder.gen_piece[1].value[2]$_DFF_P_/CLK) ...

``make release`` ended with exit 0 after 9,415 s (157 minutes). This commit is release
1.0.

The engine's sign-off clock check, which the whole runs of run 16 had not reached,
gave these figures for the integration notes: ``clk`` reaches the port registers at a
mean of 421.6 ps at SS, 319.0 ps at TT and 261.2 ps at FF, each within 18.8 ps of that
mean, and the clock pins see at most 39.2 ps of slew at TT.

``make handoff`` in the checkout of release 1.0, after its release run, wrote the 15
files of each level into ``build/handoff/``, with manifests that name commit 027ae4c.

At commit ab2a93e, layout of run 17
-----------------------------------

The same release run on the engine of run 17 rebuilt the engine byte for byte as run 17
had (GDS md5 ``b93782c7``). The tile's run ended in SIGNOFF PASS again, and
``make handoff`` in that checkout wrote the 15 files of each level. The engine's run
passed 18 checks and failed ir (6.06% VDD at ``u_psum3``, see run 17), and was stopped
there, 28 minutes into the engine's run. A CI trial on that commit passed in 31.4 minutes.

After the release
-----------------

With run 17's grid taken back (commit eaf669e), the flow differs from release 1.0 only in
the ECO's clock-driver swap, which now lifts a trunk buffer's dont-touch for the swap. A
rebuild of both levels from that commit gave GDS files byte for byte equal to the release
run's (md5 ``3a6d258d`` for the tile, ``1315eccd`` for the engine), since no trunk buffer
of these layouts passes the slew that the swap aims at.
A CI trial at that commit (``.ci/run`` on a clean clone with an empty HOME) passed in
27.7 minutes.
