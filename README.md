# Rajgir-SpGEMM

Rajgir-SpGEMM is a sparse matrix-multiply engine for a data-center sparse-tensor
accelerator. It computes C = A x B row by row (Gustavson) on INT8 values with exact
products and saturating INT32 sums, and it is hardened in ASAP7 at 1.41 GHz as two hard
macros: `rajgir_tile`, which holds two merge chains of 20 slots and is placed eight times,
and `rajgir_engine`, the top, which holds the eight tiles, the feeders, the C collector,
the APB registers and 14 SRAMs. The engine takes a 64-bit A stream and reads B rows over a
256-bit AXI4 master, and it returns a 512-bit C stream. A 512-bit reduction bus crosses it
from west to east in exactly ten cycles.

![engine layout](doc/engine_layout.png)

The routed engine (778.0 x 175.8 um die, run 11): the eight tiles in a row along the
north edge with the reduction bus crossing them west to east, the SRAMs upright along the
south edge with the feeders between and above them, and every other port on the south
edge. The picture is drawn by `make flow-pictures` from the final DEF
(`FLOW_PICTURE_WIDTH=1400`).

## Status

RTL freeze is declared at commit `f269618`, with the record-address load enable of
`chain_feeder` in the same commit. The outline at freeze is in the specification
(Floorplan, Outline at RTL freeze). After freeze an RTL change needs a reason from a
report, a review or a failing test.

Both levels are signed off. The tile: a whole run of the sign-off command on the layout
of run 09 ended in SIGNOFF PASS, and runs 10 and 11 left that layout byte for byte
unchanged. The engine: laid out in run 11 against the tile views with their derates
(run 10), with each SRAM clock pin on a leaf buffer of its own and the final stage's
launch-register swap, its whole run ended in SIGNOFF PASS (29 checks, setup +3.3 ps,
hold +9.2 ps), with `signoff/pending` empty. Figures come from commits `1a604eb` to this
one (runs 07 to 11); `runs/` has the records.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, tile (SS 0.63 V 100 C) | 709 ps | setup +28.0 ps, hold +9.7 ps, every mode and corner | sign-off, run 09 |
| Core clock, engine (SS) | 709 ps | setup +3.3 ps (flow +1.7 ps) | sign-off, run 11 |
| Hold, engine (FF) | met | +9.2 ps (flow +10.2 ps) | sign-off, run 11 |
| Sustained products per cycle, B resident | at least 15.5 | 15.65 | sign-off bench figure, run 07 |
| Cells per tile | about 38,000 | 24,274 at SLOTS = 20 (24,290 in run 09), by unit in the specification (Floorplan, Cell area) | synthesis of commit 8d8aee5 |
| Cells of the engine's own | about 28,000 (ceiling 56,000) | 74,358 (73,677 in run 09) | synthesis of commit 8d8aee5 |
| Cells over all levels | about 330,000 | 268,550 (267,997 in run 09) | synthesis of commit 8d8aee5 |
| SLVT share | at most 25% per level | tile 8.9%, engine 9.1% (synthesis); 7.4% of all final cells at each level | `scripts/vt_mix.tcl`, run 09 |
| Tile outline | 0.65:1 at 62% | 0.648:1, 69.8 x 107.7 um, 65.4% | floorplan check, run 09 |
| Engine outline | 4.5:1 at 62% | 4.43:1, 63.6%, channels 11.0 um | floorplan check, run 09 |
| Tile clock | at most 380 ps, 60 ps skew | 182 to 215 ps, 33.1 ps | flow, run 09 |
| Engine clock | at most 650 ps, 120 ps skew | 411.7 to 454.6 ps, 42.9 ps (SS) | flow, run 11 |
| Clock-pin slew at TT | at most 60 ps | tile passes (run 09); engine 41.1 ps at register clock pins (sign-off, run 11), 45.7 ps at any clock pin, clock gates included (`make clock-slew`, run 11) | sign-off, runs 09 and 11 |
| Static IR drop, per level | 1.5% | engine 0.47% (VDD) and 0.39% (VSS) at 228 mW; each tile copy at most 0.26% from the engine's landings on its M6 pins, 0.74% with the engine's drop | `make ir-share`, run 09 (the sign-off ir check passes at both levels) |
| Router DRC | none | tile 0, engine 0 | flow, runs 09 (tile) and 11 (engine) |
| DRC and LVS, tile | kit deck clean | passed | sign-off, run 09 |
| Port-path agreement, views against flat timing | within 10 ps | every port within 1.4 ps at SS and 0.7 ps at FF; worst flat port slack without reconvergence credit +9.8 ps (SS) and +5.6 ps (FF) | `make flat-timing`, run 11 |
| Mutants caught | 85% | tile 29 of 30; engine 30 of 30 drawn and 17 of 20 control (survivors 93, 104, 107; see `tb/README.rst`) | sign-off mutants check, runs 09 (tile) and 11 (engine) |
| Line and branch coverage | 90% | tile 99.6%, engine 99.3% | sign-off coverage check |

Closed: the specification, interface and review documents (R1 to R14, S1 to S6, and T1
to T5 for the changes made during design); the Python reference model and the Murphi
models of the tag protocol and the fold pipeline; the RTL of both levels at full size,
frozen; both testbenches with every run passing, coverage and mutants at both levels;
synthesis and equivalence of both synthesized netlists and of both routed netlists; both
levels through routing to GDS and views; scan shift through all 7 tile and 80 engine
chains and a four-state reset run on the routed netlists; the tile's whole sign-off run
ending in SIGNOFF PASS (run 09); the tile views' derates and flat timing within 1.5 ps
at every tile port (run 10); the engine's whole sign-off run ending in SIGNOFF PASS and
its clock-pin slew at TT (run 11).

Open: the engine's setup margin, +3.3 ps at sign-off (run 11), thin enough that a small
upstream change can take it below zero; the engine's size, 2.7 times the first estimate
(within the ceiling that the sign-off command holds it to); global-route crowding over
the columns of u_bank2, u_psum1, u_bank3 and u_bank5 (9,888 tracks before repair, run
11), which detailed routing clears. The disagreement seen in run 09 between the sign-off
command and `scripts/clock_slew.tcl` at two engine clock gates (60 against 63.4 ps at TT)
was not looked into; on run 11 both read every pin under the limit.

## Limits

Sixteen products a cycle hold only inside the throughput envelope that the
specification states. A row's spill queue holds 64 words, and an A pass overflows when
more than 84 of its products neither hit a resident column nor are dropped, so the
queue limits spilled products, not distinct columns. An overflowed row restarts when
CTRL.ALLOW_RESTART is set and the row has at most 128 nonzeros, and otherwise it ends
with status overflow and one error record. For example, a row whose nonzeros all use
one B row of 21 entries fills its queue at the 65th nonzero. It ends with status
overflow from 65 nonzeros with ALLOW_RESTART at 0, and from 129 with ALLOW_RESTART at 1.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | behavioural models of the SRAM macros and the clock-gate cell for simulation |
| `tb/` | the self-checking engine and tile testbenches |
| `model/`, `tests/` | the Python reference model, its tests, the tests of the flow-results check, and the test cases and mutant patches in `tests/cases/` |
| `formal/` | Murphi models of the B-buffer tag protocol and the fold pipeline |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | the layout flow: floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS and views |
| `signoff/`, `designs/` | sign-off configuration, locked limits, the list of open misses (`signoff/pending`) and design descriptions |
| `scripts/` | the project's own checks (floorplan and scan targets, flow results, Vt mix, flat timing, static drop per level, clock-pin slew, scan shift and reset simulation) and the hand-off scripts |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The tools are those installed on the project's machines: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD (with its timer
`sta`) and KLayout for the timing scripts, pictures and the GDS merge, Verilator, tclsh,
Python 3 with pytest, and the sign-off command `signoff`, which the project needs for
every check of its results. The ASAP7 cells and SRAM macros are read from the asap7
platform of the OpenROAD flow scripts under `FLOW_HOME` (default `/opt/orfs/flow`), and
none of their files is copied into the repository. `build/` holds every generated file
and is made by the first build.

The project keeps no setting in HOME. `.ci/run` installs pytest and, when HOME is unset
or cannot be written, points it at a new temporary folder. A clean clone passed
`make ci` that way in 34 minutes with eight threads (run 11).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the model's tests, synthesis, equivalence of the synthesized netlists, the layout
flow of both levels to GDS and views, the floorplan check, a check that no negative slack
or router violation is left that `signoff/pending` does not list, equivalence of both
routed netlists with the RTL (`make equiv-final`), a scan shift through every chain and
a four-state reset run on the routed netlists (`make scan-check reset-check`), and the
early sign-off checks on the placed designs.

Other targets: `make synth`, `make synth-units` (cells per unit, written into the
specification's table), `make flow-tile flow-engine`, `make handoff` (the hand-off
views of both levels in `build/handoff/`, listed in the integration notes), `make model`
(the Murphi models, outside CI; needs the `rumur` package and a C compiler),
`make long-runs` (testbench runs too long for the sign-off bench list, outside CI, see
`tb/README.rst`), `make mutant-equiv` (a proof that a mutant changes no output, see
`tools/README.rst`), and `make signoff`, which rebuilds every level, runs the whole
sign-off command on the tile and then the engine, and then the project's own checks of
flat timing against the tile views (`make flat-timing`), the static drop per level from
real feed points (`make ir-share`) and clock-pin slew (`make clock-slew`).
