Run 26: the engine's clock-path slew on an extraction with via resistances
==========================================================================

The clock-path slew was read on the flow's working extraction, which counts no
resistance in the via cuts and splits each wire into short pieces. Read on OpenROAD's
extraction of the routed DEF with the kit's via resistances (from the kit's RC file,
17.2 ohms a V1 to V3 cut, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8), run 25's
engine passed the constraints' 70 ps at SS in both modes at three pins::

   clkbuf_3_4__f_clock_branch_2/A   BUFx6f_ASAP7_75t_L   70.5 ps (working extraction 71.0)
   clock_trunk_10/A                 BUFx12f_ASAP7_75t_L  70.4 ps (working extraction 65.7)
   clkbuf_3_3__f_clock_branch_2/A   BUFx6f_ASAP7_75t_L   70.4 ps (working extraction 70.8)

``make clock-slew`` now reads that extraction (commit d596fbe, ``flow/lib/wire_extract.tcl``).
On run 25's engine it gave the three figures above, which agree to 0.01 ps with a read
of the sign-off command's own SS extraction of the same layout by the same script.

Both levels were built on this machine (15 cores) at eight threads from a clean build
folder; the first build gave run 25's GDS files byte for byte (tile ``9ef2b507``,
engine ``0e831a3d``).

The engine's ECO (commits 2906307 in tools/, 6c2ab82)
-----------------------------------------------------

After the first repair and again at the end, the ECO writes the design as DEF,
extracts it in OpenROAD with the via resistances and reads the SPEF back. The driver of
each clock net with an input over 68 ps at SS goes to SLVT; one that is SLVT already goes
to the next larger buffer, which is placed and routed again. Four rounds at most. After
the first pass the data paths are repaired again (four rounds) on the mended tree.

First pass, run 26::

   clock_trunk_10/A at 70.4 ps, driven by clock_trunk_1 (BUFx12f, LVT)        -> SLVT
   clkbuf_3_4__f_clock_branch_2/A at 75.7 ps, driven by clkbuf_2_0 (BUFx8, LVT) -> SLVT
   clkbuf_leaf_3__031136_/A at 69.7 ps, driven by clkbuf_0__031136_ (BUFx6f)  -> SLVT
   then clkbuf_3_4__f_clock_branch_2/A at 70.6 ps                             -> BUFx10 SLVT
   then no pin over 68 ps; at the end again none

Two trials from run 26's routed database (the same as run 25's), the same scripts but
for the second repair:

=============================================  =============  ==========
ECO                                            setup SS       hold FF
=============================================  =============  ==========
run 25 (no pass on the new extraction)          +3.8           +6.6
passes, no repair after the first               -0.9           +10.0
passes, four repair rounds after the first      +1.7           +6.7
=============================================  =============  ==========

The last was taken. Its worst path at SS in the trial without the second repair ran from
``u_feeder.gen_bank[0].u_bank_ctrl.selected[10]`` to
``u_feeder.gen_chain[0].u_feeder.record_address[26]``. The make build of run 26 reproduced
the first trial's ECO exactly (-0.9 ps); the taken ECO's database is the second trial's,
run with the committed scripts at eight threads, from which make built the final stage,
GDS and views (engine md5 ``8fb40592``).

Results
-------

Flow, final stage: setup +1.7 ps at SS (func), hold +6.7 ps at FF, router violations 0;
``scripts/check_flow_results.py`` passes at both levels.

``make clock-slew``, engine, on the extraction with via resistances, both modes::

   engine ss: tree up to 67.3 ps (clkbuf_leaf_5__031145_/A), sinks up to 57.3 ps (u_psum1.u_macro/clk)
   engine tt: tree up to 59.6 ps (clkbuf_3_4__f_clock_branch_2/A); clock pins up to 46.4 ps against 60 ps
   engine ff: tree up to 58.0 ps (clkbuf_3_4__f_clock_branch_2/A)

Tile (run 25's layout) on the same kind of extraction: 67.1 ps at SS in both modes
(clkbuf_leaf_58__06803_/A) and 61.5 ps at TT in mode func; the tile's other tables were
not run on it.

Sign-off command, ``--only slack,electrical`` on run 26's engine: SIGNOFF PARTIAL, slack
39 of 39 items passed (setup +5.6 ps, hold +6.3 ps), electrical 13 of 13 passed.

The extraction script was seen to fail on a via line that does not parse and on a
missing input.

Not run on run 26: the whole sign-off run, ``make clock-tree``,
``flat-timing``, ``engine-view-timing``, ``ir-share`` and a CI trial.
