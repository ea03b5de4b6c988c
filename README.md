# Sitkan-TSF slice

`tsf_slice` is one of the eight identical slices of a level-1 pixel track-trigger ASIC in IHP SG13G2. It builds
events from six detector-plane hit streams into six SRAM event buffers, clusters the hits along pixel columns, maps
them to plane coordinates, finds track segments (seed in y1, pair in y2, confirmation in y3 and two of three x planes)
and sends 64-bit segment records exactly 72 core cycles after each event closes, at 120.24 MHz in fast mode or
80.16 MHz in slow mode. Registers are reached over APB3. The block is flat: about 73,400 routed cells and eight SRAM
macros.

![Routed layout](doc/images/tsf_slice_routed.png)

The picture is the release 1.2 layout (six event buffers in a north and a south row, the two output buffers back to
back at the east end), drawn by `flow/picture.tcl` from `build/flow/final.def` of run signoff-11 (commit 2dae1a4) and
scaled to 800 pixels wide with ImageMagick.

## Status

The current release is **1.2.1** (tag v1.2.1): release 1.2's layout, a power release on a new mask set with release
1.1's function, programming model and footprint, with timing models whose output tables have a closer clock-slew axis.
It draws 61.5 mW in the fast workload against 83.3 mW for 1.0 and 1.1, with every other target held. Where the power
went and what each step saved are in [runs/power-01.rst](runs/power-01.rst) and
[runs/power-02.rst](runs/power-02.rst); what changed for the chip is in the integration notes.

| release | tag and commit | what changed | sign-off run |
|---|---|---|---|
| 1.0 | v1.0, 48ed8a0 | first release | release-01 |
| 1.0.1 | v1.0.1, c414420 | 1.0's layout; timing models' output tables timed on the routed layout | signoff-08, release-02 |
| 1.1 | v1.1, ddbe0ee | metal-only ECO on 1.0.1 with 13 spare cells: a masked error cause no longer sets `ERR_STATUS`; `ID` reads 0x54534602 | release-03, signoff-09, signoff-10 |
| 1.2 | v1.2, 2f89ff1 | new layout on all layers: clock gates on 135 more register groups, clock tree planned for them; 1.1's function and footprint | signoff-11, release-04 |
| 1.2.1 | v1.2.1, 079bb5d | 1.2's layout; timing models' output tables with clock slews at 0.15, 0.3 and 0.6 ns too (1.2's read up to 9.7 ps early between points, run views-03) | signoff-12, release-05 |

Each release stays buildable and signed off from its tag: `git checkout v1.0.1 && make signoff` builds and signs off
1.0.1 (2 h 11 min, run signoff-08), `git checkout v1.1 && make signoff` builds 1.0.1 and then 1.1 as a metal-only ECO
on it (4 h 8 min, run signoff-10), `git checkout v1.2 && make signoff` builds and signs off 1.2 (1 h 36 min, run
signoff-11), and `git checkout v1.2.1 && make signoff` does the same for 1.2.1 (1 h 14 min, run signoff-12). Each ends
in **SIGNOFF PASS** from a fresh checkout with an empty build folder. From 1.2 on, 1.1 is folded into the sources, and
1.1's metal-only ECO stage and planner stay at tag v1.1, because the planner finds 1.1's nets by name and function and
serves no other change. The bench and vectors are locked at 1.1's.

Targets of releases 1.2 and 1.2.1, from run signoff-11 (`make signoff` from a fresh checkout: the sign-off, the own
checks and the view checks of one layout; signoff-12 gave the same figures):

| target | limit | measured | check |
|---|---|---|---|
| core cycles per event, sustained fast mode | at most 24 | 24.00 | bench `+test=workload` (sign-off `bench`) |
| close to first record, every event, both modes | exactly 72 | 72 in every run | bench |
| unpadded close-to-output path, fast mode | at most 63 cycles | 48 in the workload; 60 by the core schedule | `make unpadded-path` |
| setup / hold slack, all modes, slow, typical and fast corners | at least 0 | +0.648 / +0.064 ns | sign-off `slack` |
| clock insertion, func_fast / func_slow, slow corner, late derate | at most 2.7 ns | 2.661 / 2.645 ns | `make clock-tree` with extracted parasitics |
| clock skew, memories included | at most 0.6 ns | 0.545 ns | `make clock-tree` |
| shortest core_clk phase over 20 mode switches | at least 4.158 ns | 4.158 ns, first event after each switch at 72 | `make mode-switch` on the routed netlist |
| static IR drop | at most 3% | 0.053%, fed at the chip's strap crossings | sign-off `ir` |
| power, fast workload | at most 70.0 mW | 61.48 mW | sign-off `power` and its `power_mw` goal |
| DRC and LVS | clean | clean | sign-off `drc` with the extra rules, `lvs` |
| cells | 64,000 planned (locked) | 57,653 synthesized (53,908 without buffers and ties), 73,412 routed without fill | sign-off `size`; routed netlist |
| mutants caught by the locked bench (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 (27 / 19 with the extra bench) | sign-off `mutants` |
| line and branch coverage | 90% | 100% / 99.7% (one branch that a closed gate leaves, run signoff-11) | sign-off `coverage` |
| scan chains | 16, domain-pure | 16 chains of 79 to 720 registers shift through | `make scan-shift` on the routed netlist |
| spare cells | 1 to 2% of the cell area | 1,550 cells, 17,690 um2, 1.36% of the routed cell area | `make utilization`; sign-off cell area |
| footprint | release 1.1's | LEF SIZE, 394 PIN sections in order and 8 memory places equal | `make footprint` |

The die is 2636.64 x 1659.42 um, frozen as a locked goal on its area, and the core size is fixed in
`flow/settings.mk`. Run records are in [runs/](runs/), the table of runs in `runs/runs.csv`.

Open items and weaknesses:

- Release 1.2 clock tree: insertion meets 2.7 ns with about 40 ps to spare (2.661 ns); the latest registers' clock
  paths are sized to an aim after the tree is built.
- Release 1.2 mutants: 1 and 23 (close control's rank enable) and 11 (a seed entry's write condition inside its
  gated block) survive; they differ from the RTL only while a gate is closed, and the proof ran out of time. For the
  same reason no run reaches the `else` of that write condition (`rtl/tsf_seed_queue.sv:126`), the one branch of 354
  left uncovered.
- Release 1.2's `pclk` insertion (about 1.0 ns at the slow corner) and the APB outputs' clock-to-output rose by about
  0.25 ns against 1.1, because the tree builder put two non-inverting buffers on the APB branch; it stays well under
  the 2.7 ns limit (integration notes, Clocks).
- Release 1.2's timing models read clock-to-output up to 5.6 ps early at a clock slew of 0.3 ns and 9.7 ps at 0.6 ns
  (run views-03); 1.2.1's are within 1.5 ps at every slew checked, so chips take 1.2.1's views.
- DRC's density rules are not run on the block: the slice has no metal fill, and its density is left to the chip's
  fill and DRC (integration notes, Pins and power).
- Release 1.1 bench: an unmasked cause exactly at a clear's edge cannot be isolated at the ports, because later causes
  set the bit too; that rule is tested in the reference model's tests only (run eco-function-01).
- Control mutant 103 (105 in 1.2's draw; the x1 mapper's data register loaded without `cluster_valid`) survives. No
  output can show it, because the comparator banks load the mapped coordinates only with `mapped_valid`.
- The IR figure rests on the assumed density of the chip's TopMetal2 grid (integration notes, Pins and power).
- The timing models leave out the bounds of the reset crossings; the integration notes give the budgets that the
  chip's SDC must carry for `rst_n` and `presetn`.

## Tools

The sign-off is the machine's `signoff` command, which the project needs and never wraps: a result counts as signed
off only when `signoff run signoff/tsf_slice.toml` ends in `SIGNOFF PASS`. Synthesis, layout, simulation and
equivalence tools, their versions and which runs each step are in [tools/README.rst](tools/README.rst). OpenROAD draws
the layout pictures, Verilator builds the bench as the sign-off does, and Python 3 with pytest runs the reference model
and the vector generator.

## Tests

The test command is `make ci`. It runs the model's tests, the sign-off's `lock`, `design`, `bench`, `coverage` and
`mutants` checks, the testbench again with its assertions bound into the RTL, the flow from synthesis through
placement, equivalence of the placed netlist with the RTL, the sign-off's early check of the placed design, the
floorplan and utilization checks, and the mode-switch, reset and unpadded-path simulations, and closes with a count of
passed and failed steps.

`make signoff` rebuilds the layout to GDS, proves the routed netlist equal to the placed one, runs the whole sign-off
and every own check, and then checks the hand-off SDCs and the timing models, these also between the clock slews of
their tables. `make views` builds every hand-off view
from a fresh checkout into `build/views` (about 16 minutes on 8 threads): it runs the layout flow, has the sign-off
extract the parasitics, and writes the LEF, a Liberty model and an SDC for each mode and corner.

| command | what it does |
|---|---|
| `make model-test` | tests of the reference model |
| `make vectors` | regenerates `tests/cases/*.vec` from the reference model |
| `make function` | sign-off of lock, design, bench, coverage and mutants |
| `make synth floorplan scan pdn place stitch clock_tree global_route route eco gds` | layout stages, each saved under `build/flow` |
| `make eco-demo` | the ECO stage on a layout routed without the clock-tree and global-route repairs, in `build/eco-demo` |
| `make checks` | own checks: assertions, register-trace, mode-switch, reset-x, scan-shift, clock-tree, utilization, unpadded-path |
| `make register-trace` | every bench run on release 1.1's RTL (commit f3997b7) and on the working tree, with every signal of the design compared in every time step, gated clocks aside |
| `make signoff` | layout to GDS, routed equivalence, the whole sign-off, the own checks and the view checks |
| `make views` | hand-off views in `build/views`: GDS, LEF, a Liberty model and an SDC for each mode and corner, netlist, DEF, SPEF |
| `make check-handoff-sdc` | port slacks with the hand-off SDCs against the working ones |
| `make check-models` | each Liberty model against the flat timing of the routed layout |
| `make check-models-clock-slews` | the same at clock slews of 0.125, 0.25 and 0.5 ns, between the points of the models' tables |
| `make footprint` | the LEF's SIZE and PIN sections and the memories' places against release 1.1's |
| `make power-sources` | supply feed points of the IR drop check, from the routed DEF |
| `make power-breakdown` | the sign-off's power check on the final layout, then its figure by class, unit and register group |
| `make equivalence-place` | placed netlist against the RTL |
| `make equivalence-route-place` | routed netlist against the placed one |
| `make early` | the sign-off's early check of the placed design |
| `make check-floorplan` | floorplan and scan targets of the placed design |

`build/` holds every result and is never committed; it may be a link to a larger disk.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `tsf_slice` |
| `model/` | reference model, its tests and the vector generator |
| `tb/`, `tests/cases/` | top-level testbench and its vectors; bad inputs of the project's own checks |
| `tests/bench/` | extra testbench of directed runs, which the sign-off's coverage and mutants checks add to the main one |
| `constraints/` | SDC for func_fast, func_slow and scan_shift |
| `flow/` | layout scripts and settings: floorplan, scan, power grid, placement, clock tree, routing, ECO, views |
| `tools/` | tool include, synthesis script and tool notes |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | CI driver and the project's own checks |
| `runs/` | table of runs and records of the runs that decided something |
