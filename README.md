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

The routed engine (778.5 x 175.8 um die, run 20): the eight tiles in a row along the
north edge with the reduction bus crossing them west to east, the SRAMs upright along the
south edge with the feeders between and above them (two partial-sum SRAMs at the die's
ends), and every other port on the south
edge. The picture is drawn by `make flow-pictures` from the final DEF
(`FLOW_PICTURE_WIDTH=1400`).

## Status

Release 1.1 is commit `7eb120f`, with the layouts of run 20. From a clean checkout with
an empty `build/`, `make release` (`make signoff` with the sign-off command's release
bars) rebuilt both levels to run 20's GDS files byte for byte, the whole runs of the
sign-off command ended in SIGNOFF PASS at the tile (28 checks) and at the engine (30
checks) with nothing open in `signoff/pending`, and the project's own checks of flat
timing, the engine's views, the static drop and clock-pin slew passed, in 139 minutes
(run 21). `make handoff` then built the hand-off set of both levels (15 files each) in
the same checkout. The integration notes give what release 1.1 changes from release 1.0
in a table of their own, and release 1.1's bus margins, clock latencies and static drop
in their sections (runs 20 and 21); a few other figures there, each marked, are still
release 1.0's (runs 16 and 18).

Run 20 differs from release 1.0 in the engine alone. Its via stacks from the M5 straps
to the M8 straps have fewer rows of cuts (run 19), and in its floorplan the
partial-sum SRAMs of tiles 2-3 and 4-5 (`u_psum1`, `u_psum2`) stand at the die's west
and east ends beside the tile row instead of under the channels in the middle, and bank
5's SRAM has its pins on the east edge, towards its controller. The engine's
global-route overflow fell from 7,584 (release 1.0) and 4,107 (run 19) to 1,261 tracks.
Its setup margin is +16.9 ps in the flow and +17.3 ps at sign-off, limited now by the
replay words from `u_psum2` to tile 4, and hold +9.8 ps at FF. The netlists and the
tile's GDS are those of release 1.0.

Release 1.0 is commit `027ae4c`, with the layouts of run 16 (release run 18).

RTL freeze is declared at commit `f269618`, with the record-address load enable of
`chain_feeder` in the same commit. The outline at freeze is in the specification
(Floorplan, Outline at RTL freeze). After freeze the RTL changed for three review
findings (the dealer's row window, the snapshot registers, and the tile without
`res_chain`), with the reasons in the design review, and both levels were laid out again
in run 16 at commit `68c236f`. The engine's constraint audit times each of its 2,098
ports and needs more than the sign-off command's 60-minute time-out, so the engine's
configuration sets `patience = 3`, which the command offers for a large design (run 18).
A CI trial (`make ci` on a clean clone with an empty HOME) passed in 27.8 minutes at
commit `05fe367`, after which only documents changed, and its build gave run 20's GDS
files byte for byte (27.6 minutes at `49b1f22`).

Figures come from runs 07 to 21 as the table names them (runs 22 and 23 changed no layout); `runs/` has the records.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, tile (SS 0.63 V 100 C) | 709 ps | setup +31.6 ps, hold +10.9 ps, every mode and corner | sign-off, release runs 18 and 21 |
| Core clock, engine (SS) | 709 ps | setup +17.3 ps (flow +16.9 ps) | sign-off, run 20 |
| Hold, engine (FF) | met | +9.8 ps (flow +19.0 ps) | sign-off, run 20 |
| Sustained products per cycle, B resident | at least 15.5 | 15.65 | sign-off bench figure, runs 07 and 18 |
| Cells per tile | about 38,000 | 24,274 at SLOTS = 20 (24,290 in run 09), by unit in the specification (Floorplan, Cell area) | synthesis of commit 8d8aee5 |
| Cells of the engine's own | about 28,000 (ceiling 56,000) | 74,358 (73,677 in run 09) | synthesis of commit 8d8aee5 |
| Cells over all levels | about 330,000 | 268,550 (267,997 in run 09) | synthesis of commit 8d8aee5 |
| SLVT share | at most 25% per level | tile 9.5%, engine 9.3% (synthesis); tile 4.2%, engine 6.7% of all final cells | `scripts/vt_mix.tcl`, run 16 |
| Tile outline | 0.65:1 at 62% | 0.648:1, 69.8 x 107.7 um, 65.4%; die 7,510 um2 against the goal of 7,600 | floorplan check, run 09; goal, sign-off runs 18 and 21 |
| Engine outline | 4.5:1 at 62% | 4.43:1, 63.6%, channels 11.0 um; die 136,831 um2 against the goal of 138,000 | floorplan check, run 09; goal, sign-off runs 18 and 21 |
| Tile clock | at most 380 ps, 60 ps skew | 173.9 to 194.3 ps, 20.5 ps (SS) | flow, run 16 |
| Engine clock | at most 650 ps, 120 ps skew | 382.7 to 431.1 ps, 48.4 ps (SS) | flow, run 20 |
| Clock-pin slew at TT | at most 60 ps | tile 38.6 ps, engine 48.0 ps at any clock pin, clock gates included | `make clock-slew`, run 20 (the sign-off clock check passes) |
| Static IR drop, per level | 1.5% | engine 0.58% (VDD) and 0.58% (VSS) at 223 mW; each tile copy at most 0.29% from the engine's landings on its M6 pins, 0.75% with the engine's drop | `make ir-share`, run 20 (the sign-off ir check passes at both levels, 0.91% at the engine) |
| Global-route overflow, engine | none before detailed routing | 1,261 tracks against the 25% adjusted capacity, each such gcell edge with free tracks (4,107 in run 19, 7,584 in run 16); the trials of runs 22 and 23 did not lower it | flow, run 20 |
| Router DRC | none | tile 0, engine 0 | flow, runs 19 and 20 |
| DRC and LVS | kit deck clean | passed at both levels | sign-off, runs 19 (tile) and 20 (engine) |
| Port-path agreement, views against flat timing | within 10 ps | tile views: every tile port within 1.1 ps at SS and 0.8 ps at FF (`make flat-timing`); engine views: every timed engine port within 5.2 ps at SS and 2.7 ps at FF but the two resets (`make engine-view-timing`) | runs 20 and 21 |
| Mutants caught | 85% | tile 29 of 30 and 20 of 20 (survivor 13, the replay-buffer shift); engine 29 of 30 and 18 of 20 (survivors 6, caught by the long run `row_window_regions`, 93 and 104); 13, 93 and 104 proved to change no output of their contexts by `make mutant-prove` (`tb/README.rst`) | sign-off mutants check, release runs 18 and 21 |
| Line and branch coverage | 90% | tile 99.6% and 99.5%, engine 99.5% and 99.3% | sign-off coverage check, release runs 18 and 21 |

Closed: the specification, interface and review documents (R1 to R14, S1 to S6, T1 to
T5 for the changes made during design, and A1 to A5 for the review of the as-built
specification, each with its run); the Python reference model and the Murphi models of
the tag protocol and the fold pipeline; the RTL of both levels at full size, with the
review fixes; both testbenches with every run passing, coverage and mutants at both
levels, and the long runs of the row window (`make long-runs`); synthesis and
equivalence of both synthesized netlists and of both routed netlists; both levels
through routing to GDS and views, with a per-level ECO stage (`flow/tile/eco.tcl`,
`flow/engine/eco.tcl`); scan shift through every chain and a four-state reset run on the
routed netlists; whole sign-off runs ending in SIGNOFF PASS under the release bars at
both levels from a clean checkout; the outline goals at both levels; the engine's views
derating each delay once (run 13); the hand-off set (`make handoff`) and the integration
notes; the run-09 clock-slew disagreement (the sign-off command's figure holds no
clock-gate pin, run 15).

Open and limited:

* Global-route overflow at the engine: 1,261 tracks before repair (run 20), in the upper
  half of the band below the tile row at x 240 to 320 and 460 to 540 um, which detailed
  routing clears. Every gcell edge over the router's adjusted capacity still has free
  tracks. The spots are where the chain feeders of tiles 0 to 2 and of tiles 5 to 7
  stand together, beside channel mouths filled by bank controllers 3 and 4. Of eight
  floorplans (run 20) and eleven placement and routing trials (run 22) judged at global
  route, none reached zero. Fencing each outer tile's feeders under it broke timing by
  0.3 to 1.7 ns, because the buffers that later stages add stay outside the fences, and
  taking room from the band or the channels raised the overflow (run 22). A copy of the
  A-queue and deal words for each pair of tiles left the feeders where they were and
  raised the overflow to about 10,000 tracks, placement densities of 0.55 and 0.80
  raised it too, and the clock on M2 to M7 with its trunk lower in the band lowered it
  by about a fifth over three placements (632 to 1,380 tracks), which was not taken.
  SRAMs turned on their side, which double the band's height, with the south
  ports held to the middle and a placement density of 0.55, lowered it to a mean of 464
  tracks over three placements (161 to 989), losing 13 to 43 ps of setup at global route;
  that floorplan is not built (the turned SRAMs' supply connections and pin access are
  missing) and was not taken (run 23). Each outer group of a bank controller and two chain feeders has about
  210 wires to the middle and 226 to its tile and SRAM, which run along the band wherever
  the group stands, so fewer of them needs a change to the architecture.
* The engine's layout moves far with small netlist changes (run 16). The removal of
  constant registers that the size review found (about 1,300 cells: spill word bits
  63:48, record address bits 4:0, AR address bits 4:0, `c_data[511:503]`, sign copies in
  the multiplier) was made and proved equal at the tile and per engine unit, but not
  taken: with run 16's scripts its engine read -229.6 ps at global route.
* The engine's size, 2.7 times the first estimate (within the ceiling that the sign-off
  command holds it to).
* Mutant survivors 93 and 104 (engine) and 13 (tile) are still counted by the sign-off
  mutant check, since no run can fail. The equivalence tool gave no answer for any of them,
  at the engine (up to 10,793 s) or in four smaller contexts cut out of it, and
  `make mutant-prove` now proves by k-induction that none changes an output of its context
  (23 minutes, `tb/README.rst`). Survivor 6 is caught only by a long run, which the
  sign-off check does not run.
* The engine's testbench runs took 38.7 s together in run 20's sign-off run and 44.5 s in
  the release run (run 21), against the 40 s that keeps the gate-level and mutant checks
  quick. Most of it is the saturation case of `errors`, which needs 132,105 products on
  one column (13 s), and the reset runs (8.4 s).
* The engine's views cannot carry the bound on its two reset inputs, so
  `make engine-view-timing` leaves them out and the top level holds them to that bound
  (integration notes, Reading the timing views).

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
SymbiYosys with Yosys, Z3 and Yices for `make mutant-prove`, Python 3 with pytest, and the sign-off command `signoff`, which the project needs for
every check of its results. The ASAP7 cells and SRAM macros are read from the asap7
platform of the OpenROAD flow scripts under `FLOW_HOME` (default `/opt/orfs/flow`), and
none of their files is copied into the repository. `build/` holds every generated file
and is made by the first build.

The project keeps no setting in HOME. `.ci/run` installs pytest and, when HOME is unset
or cannot be written, points it at a new temporary folder. A clean clone passed
`make ci` that way in 36.9 minutes with eight threads at commit `03cdc04`, on a machine
that was running a sign-off run beside it.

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
`tools/README.rst`), `make mutant-prove` (the same for the three argued survivors with the
open formal tools, outside CI, see `tb/README.rst`),
`make bus-margins` (the reduction bus margins at each port and the hop between abutting engines, from the engine's views, in `build/bus/`), and `make signoff`, which rebuilds every level, runs the whole
sign-off command on the tile and then the engine, and then the project's own checks of
flat timing against the tile views (`make flat-timing`), the static drop per level from
real feed points (`make ir-share`), the slew at every pin of both levels' clock trees in
each mode at every corner (`make clock-slew`), the clock latency and skew of both levels
at every corner, with the tiles' registers in the engine's (`make clock-tree`), and the
engine's views against its flat timing (`make engine-view-timing`), each of these run even
when another fails. `make release` is
`make signoff` with the sign-off command's release bars, under which nothing may be
open. The engine's whole run takes about 80 minutes, most of it in the constraint
audit of its 2,098 ports.
