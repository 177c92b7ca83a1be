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

The routed engine (780.6 x 176.3 um die, run 25): the eight tiles in a row along the
north edge with the reduction bus crossing them west to east, the SRAMs upright along the
south edge with the feeders between and above them (two partial-sum SRAMs at the die's
ends), and every other port on the south edge. The picture is drawn by `make flow-pictures` from the final DEF
(`FLOW_PICTURE_WIDTH=1400`).

## Status

The tile's layout is that of run 25, built at commit `cbfb9c0`; the engine's is that of
run 26, built at commit `6c2ab82` on run 25's tile. The clock-path slew is now read on
each level's routed DEF extracted again in OpenROAD with the kit's via resistances
(`flow/lib/wire_extract.tcl`), which the flow's working extraction leaves out. So read,
run 25's engine passed the constraints' 70 ps at SS at three tree pins (70.5, 70.4 and
70.4 ps at the inputs of `clkbuf_3_4__f_clock_branch_2`, `clock_trunk_10` and
`clkbuf_3_3__f_clock_branch_2`). The engine's ECO now judges its clock tree on that
extraction after the first repair and at the end, takes the driver of a net with an
input over 68 ps at SS to SLVT or, if it is SLVT already, to the next larger buffer,
placed and routed, and repairs the data paths again on the mended tree. In run 26
`make clock-slew` passes at both levels' checked corners: the engine's tree is within
67.3 ps at SS, 59.6 ps at TT and 58.0 ps at FF in both modes; the tile's within 67.1 ps
at SS and 61.5 ps at TT (func; shift at SS alike; the tile's FF and TT shift tables were
not run on the new extraction). The engine's flow figures are setup +1.7 ps at SS and
hold +6.7 ps at FF. Neither level is signed off. The tile's whole sign-off run (run 25)
ends in SIGNOFF OPEN: `res_ready` and `spill_ready` miss their input delay of 532 ps by
up to 30.8 ps at SS, because the RTL puts 6 to 9 gates behind them where the budget
allows an enable alone, and every other check passed. On run 26's engine only the sign-off
command's `slack` and `electrical` groups were run (`--only`, SIGNOFF PARTIAL, both
passed: setup +5.6 ps, hold +6.3 ps); its last whole run, on run 25's engine, ended in
SIGNOFF OPEN with 28 checks passed and `levels` open on the tile's run alone. The floorplan check holds two of the
tile's 512 bus registers below the bus band as an open miss. The tile's ports and the
bus registers have their rows in `signoff/pending`. These layouts were not released,
and no hand-off set was built from them.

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
A CI trial (`make ci` on a clean clone with an empty HOME) passed in 50 minutes at
commit `8a5a04a`, on a machine that was running the engine's sign-off run and the clock
checks beside it, and its build gave run 25's GDS files byte for byte (engine md5
`0e831a3d`, tile `9ef2b507`). No CI trial was made on the commits of run 26, whose
engine GDS has md5 `8fb40592`.

Figures come from the runs that the table names, with the commit whose files build them;
`runs/` has the records. Run 25's layouts are built from commit `cbfb9c0`, run 26's engine from commit `6c2ab82`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, tile (SS 0.63 V 100 C) | 709 ps | setup -30.8 ps at SS on the paths from `res_ready` and `spill_ready` (open), +18.9 ps at TT, +44.8 ps at FF; hold +2.2 ps at FF | sign-off, run 25, commit `cbfb9c0` |
| Tile port budgets | 156 ps of the south ports' cycle and 298 ps of the bus ports' in the tile (Timing budgets, Tile ports) | met on every port but `res_ready` (-30.2 ps) and `spill_ready` (-30.8 ps), 197 endpoints (open) | sign-off, run 25, commit `cbfb9c0` |
| Core clock, engine (SS) | 709 ps | setup +8.1 ps (flow +3.8 ps) | sign-off, run 25, commit `cbfb9c0` |
| Hold, engine (FF) | met | +6.3 ps (flow +6.7 ps) | sign-off, run 25, commit `cbfb9c0` |
| Sustained products per cycle, B resident | at least 15.5 | 15.53 | sign-off bench figure, run 25, commit `cbfb9c0` |
| Cells per tile | about 38,000 | 24,641 at SLOTS = 20, by unit in the specification (Floorplan, Cell area, 24,274 at commit `8d8aee5`) | synthesis, run 25, commit `cbfb9c0` (run 24's netlists) |
| Cells of the engine's own | about 28,000 (ceiling 56,000) | 74,584 | synthesis, run 25, commit `cbfb9c0` (run 24's netlists) |
| Cells over all levels | about 330,000 | 271,712 | synthesis, run 25, commit `cbfb9c0` (run 24's netlists) |
| SLVT share | at most 25% per level | tile 14.6%, engine 9.7% (synthesis, run 24's netlists); tile 11.5%, engine 7.0% of all final cells | `scripts/vt_mix.tcl`, run 25, commit `cbfb9c0` |
| Tile outline | 0.65:1 at 62% | 0.649:1, 65.0%; die 7,576 um2 (70.1 x 108.0 um) against the goal of 7,600 | floorplan check and sign-off goal, run 25, commit `cbfb9c0` |
| Engine outline | 4.5:1 at 62% | 4.43:1, 63.7%, channels up to 11.07 um; die 137,632 um2 (780.6 x 176.3 um) against the goal of 138,000 | floorplan check and sign-off goal, run 25, commit `cbfb9c0` |
| Tile clock | at most 380 ps, 60 ps skew | 204.7 to 230.1 ps, 25.3 ps (SS); 151.3 to 174.2 ps, 23.0 ps (TT); 120.5 to 142.6 ps, 22.1 ps (FF) | `make clock-tree`, run 25, commit `cbfb9c0` |
| Engine clock, tile registers included | at most 650 ps, 120 ps skew | 416.7 to 462.6 ps, 45.9 ps (SS); 313.8 to 348.2 ps, 34.5 ps (TT); 255.2 to 285.2 ps, 30.0 ps (FF) | `make clock-tree`, run 25, commit `cbfb9c0` |
| Clock-pin slew at TT | at most 60 ps | tile 31.2 ps (run 25), engine 46.4 ps (`u_psum1`, run 26) at any clock pin, clock gates and SRAMs included, on the extraction with via resistances | `make clock-slew`, commit `d596fbe` |
| Clock-path slew, every pin of the tree, each mode and corner | at most 70 ps (the constraints' limit) | on the extraction with via resistances: tile 67.1 ps at SS, 61.5 ps at TT (run 25; FF not run on it); engine 67.3 ps at SS, 59.6 ps at TT, 58.0 ps at FF (run 26) | `make clock-slew`, commit `d596fbe` |
| Static IR drop, per level | 1.5% | tile 0.22%, engine 0.91% (sign-off ir check); from the engine's own feed points 0.60% (VDD) and 0.64% (VSS) at 231 mW, each tile copy at most 0.39% from the engine's landings on its M6 pins and 0.86% with the engine's drop (`make ir-share`) | sign-off ir check and `make ir-share`, run 25, commit `cbfb9c0` |
| Global-route overflow, engine | none before detailed routing | 2,083 tracks against the 25% adjusted capacity (1,693 in run 24, 1,261 in run 20), which detailed routing clears | flow, run 25, commit `cbfb9c0` |
| Router DRC | none | tile 0, engine 0 | flow, run 25, commit `cbfb9c0` |
| DRC and LVS | kit deck clean | passed at both levels | sign-off, run 25, commit `cbfb9c0` |
| Port-path agreement, views against flat timing | within 10 ps | tile views: every tile port within 2.0 ps at SS and 2.7 ps at FF (`make flat-timing`); engine views: every timed engine port within 5.8 ps at SS and 3.3 ps at FF but the two resets (`make engine-view-timing`) | run 25, commit `cbfb9c0` |
| Mutants caught | 85% | tile 29 of 30 and 20 of 20 (survivor 13, the replay-buffer shift); engine 29 of 30 and 18 of 20 (survivors 6, caught by the long run `row_window_regions`, 93 and 104); 13, 93 and 104 proved to change no output of their contexts by `make mutant-prove` (`tb/README.rst`) | sign-off mutants check, run 25, commit `cbfb9c0` |
| Line and branch coverage | 90% | tile 99.6% and 99.5%, engine 99.5% and 99.3% | sign-off coverage check, run 25, commit `cbfb9c0` |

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
both levels from a clean checkout for release 1.1 (run 21); the outline goals at both
levels; the first cycle after `prst_n` alone (run 24); clock checks of every tree pin's
slew and of latency and skew at every corner (`make clock-slew clock-tree`, run 24); the engine's views
derating each delay once (run 13); the hand-off set (`make handoff`) and the integration
notes; the run-09 clock-slew disagreement (the sign-off command's figure holds no
clock-gate pin, run 15).

Open and limited:

* The tile's `res_ready` and `spill_ready` miss the specification's budget by up to
  30.2 and 30.8 ps at SS (197 endpoints, run 25). Each reaches the result port's `send`
  or the fold controller's spill count through 6 to 9 gates, where the budget leaves
  room for an output stage's enable alone, so meeting it needs an RTL change. Every
  other tile port meets its budget. The tile's whole sign-off run is open on this item,
  and the engine's on the tile's (`levels`).
* Run 26's engine layout has no whole sign-off run; the `slack` and `electrical`
  groups passed alone (setup +5.6 ps at sign-off, +1.7 ps in the flow; hold +6.3 ps, under
  the flow's 10 ps hold margin). The flow's own extraction still leaves the via
  resistances out at both levels.
* Two of the tile's 512 bus registers were placed 29 um below the band of the bus pins
  (runs 24 and 25), which the floorplan check lists as an open miss. The placement holds no bus
  register to the band, and their paths meet timing.
* Global-route overflow at the engine: 2,083 tracks before repair (run 25), which
  detailed routing clears, with every gcell edge over the router's adjusted capacity
  still holding free tracks. Run 20's floorplan gave 1,261 with its own netlist and tile,
  and 8,586 to 18,575 with run 24's, where the controllers of banks 4 and 5 straddled bank
  5's SRAM under tile 5's centre; the SRAMs of banks 2 and 5 now stand 20 um outward
  (run 24), which gave 1,693 with run 24's tile. Of the earlier trials (runs 20, 22 and 23) none reached zero. SRAMs turned on
  their side, which double the band's height, lowered run 20's overflow to a mean of 464
  tracks over three placements but are not built (the turned SRAMs' supply connections
  and pin access are missing). Each outer group of a bank controller and two chain
  feeders has about 210 wires to the middle and 226 to its tile and SRAM, so fewer of
  them needs a change to the architecture.
* The engine's layout moves far with small changes of its netlist or of the tile's views
  (runs 16, 24 and 25): the tile's one clock-buffer swap of run 25, which moved its early
  clock-tree arc at SS by 0.6 ps, took the engine's final setup from +9.0 to -9.5 ps with
  the same scripts, which the longer ECO brought back to +3.8 ps. The removal of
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
* The engine's testbench runs took 38.7 s together in run 25's sign-off run (59 s in run
  24's and 44.5 s in the release run, run 21), against the 40 s that keeps the
  gate-level and mutant checks quick; the machine was running other jobs beside both. Most
  of it is the saturation case of `errors`, which needs 132,105 products on one column
  (13 s), and the reset runs (8.4 s in run 21).
* The sustained run reads 15.53 products a cycle since the synchronizers lost their
  reset (15.65 before), against the 15.5 asked for; the cause of the drop was not
  traced.
* The engine's hold at FF is +6.3 ps at sign-off, under the flow's repair margin of
  10 ps that its repair did not reach (+6.7 ps in the flow, run 25).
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
| `scripts/` | the project's own checks (floorplan and scan targets, flow results, Vt mix, flat timing, static drop per level, clock slew, clock latency and skew, scan shift and reset simulation) and the hand-off scripts |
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
`make ci` that way in 55 minutes with eight threads at commit `7af2c1e`, on a machine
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
