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

The routed engine (775.9 x 175.2 um): the eight tiles in a row along the north edge with
the reduction bus crossing them west to east, the SRAMs upright along the south edge with
the feeders between and above them, and every other port on the south edge. The picture
is drawn by `make flow-pictures` from the final DEF (`FLOW_PICTURE_WIDTH=1400`).

## Status

The tile is signed off: a whole run of the sign-off command ended in SIGNOFF PASS (run
05). The engine is not signed off: no whole run of the sign-off command has completed at
that level, its flow leaves one endpoint at -1.1 ps, and the throughput goal is missed.
Figures come from commit `f1fb5f0` (run 06 from `2efd575`) and the runs named in the table; `runs/` has the
records.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, tile (SS 0.63 V 100 C) | 709 ps | setup +37.4 ps, hold +9.2 ps, every mode and corner | sign-off, run 05 |
| Core clock, engine (SS) | 709 ps | setup -1.1 ps (one endpoint) after routing and repair | flow, run 04 |
| Hold, engine (FF) | met | +10.1 ps | flow, run 04 |
| Sustained products per cycle, B resident | at least 15.5 | 15.65 | sign-off bench figure, run 07 |
| Cells per tile | about 38,000 | 24,290 at SLOTS = 20 | synthesis, run 07 |
| Cells of the engine's own | about 28,000 (ceiling 56,000) | 72,859 | synthesis, run 07 |
| Cells over all levels | about 330,000 | 267,179 | synthesis, run 07 |
| SLVT share | at most 25% per level | tile 9.0%, engine 8.1% | `scripts/vt_mix.tcl`, run 04 |
| Tile outline | 0.65:1 at 62% | 0.648:1, 69.8 x 107.7 um, 65.4% | floorplan check, run 04 |
| Engine outline | 4.5:1 at 62% | 4.43:1, 63.7%, channels 11.0 um | floorplan check, run 04 |
| Tile clock | at most 380 ps, 60 ps skew | 176 to 213 ps, 37.4 ps | flow, run 04 |
| Engine clock | at most 650 ps, 120 ps skew | 392 to 464 ps, 71.9 ps | flow, run 04 |
| Static IR drop, tile | 1.5% | passed (ideal supplies at the tile's M6 pins) | sign-off, run 05 |
| Static IR drop, engine | 1.5% | not measured | |
| Router DRC | none | tile 0, engine 0 | flow, run 04 |
| DRC and LVS, tile | kit deck clean | passed | sign-off, run 05 |
| Port-path agreement, views against flat timing | within 10 ps | not measured | |

Closed: the specification, interface and review documents; the Python reference model
and the Murphi models of the tag protocol and the fold pipeline; the RTL of both levels at
full size; both testbenches with every run passing, coverage at both levels and mutants at the tile; synthesis and
equivalence of both synthesized netlists; both levels through routing to GDS and views;
the tile's whole sign-off run.

Open, each in `signoff/pending` where the sign-off command judges it: the engine's last
setup endpoint (-1.1 ps). Also open: a whole sign-off run of the engine (the first one, run 06, was stopped part
way; its rtl check failed on the collector's packed lane registers, now listed, and slack,
clocks, drc and gatesim were not reached); equivalence of the flow's last netlist with the RTL in CI (CI proves the
synthesized netlists); the project's own scripts for a scan shift through every chain, a
four-state reset simulation, flat timing across the hierarchy and the engine's IR share;
the routing crowding over the columns of u_bank2 and u_psum1; the engine's size, 2.6
times the plan's estimate (within the ceiling that the sign-off command holds it to);
better tests for the surviving mutants of both levels; RTL freeze has not been declared.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | behavioural models of the SRAM macros and the clock-gate cell for simulation |
| `tb/` | the self-checking engine and tile testbenches |
| `model/`, `tests/` | the Python reference model and its tests |
| `formal/` | Murphi models of the B-buffer tag protocol and the fold pipeline |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | the layout flow: floorplan, power grid, scan, placement, clock tree, routing, views |
| `signoff/`, `designs/` | sign-off configuration, locked limits and design descriptions |
| `scripts/` | the project's own checks (floorplan and scan targets, Vt mix) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The tools are those installed on the project's machines: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for
pictures and the GDS merge, Verilator, and the sign-off command `signoff`, which the
project needs for every check of its results. `build/` holds every generated file.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the model's tests, synthesis, equivalence of the synthesized netlists, the layout
flow of both levels to GDS and views, the floorplan check, a check that no negative slack
or router violation is left that `signoff/pending` does not list, and the early sign-off
checks on the placed designs.

Other targets: `make synth`, `make flow-tile flow-engine`, `make model` (the Murphi
models, outside CI; needs the `rumur` package), `make signoff` (every level rebuilt and
the whole sign-off run).
