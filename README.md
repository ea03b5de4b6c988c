# Sitkan-TSF slice

`tsf_slice` is one of the eight identical slices of a level-1 pixel track-trigger ASIC in IHP SG13G2. It builds
events from six detector-plane hit streams into six SRAM event buffers, clusters the hits along pixel columns, maps
them to plane coordinates, finds track segments (seed in y1, pair in y2, confirmation in y3 and two of three x planes)
and sends 64-bit segment records exactly 72 core cycles after each event closes, at 120.24 MHz in fast mode or
80.16 MHz in slow mode. Registers are reached over APB3. The block is flat: about 65,000 placed cells and eight SRAM
macros.

![Placed layout](doc/images/tsf_slice_placed.png)

The picture is the placed design (six event buffers in a north and a south row, the two output buffers back to back
at the east end), drawn by `make place` from commit 6e24086.

## Status

The design is **not signed off**. The RTL, reference model, testbench, constraints and the flow through placement
are in; scan stitching, the clock tree, routing and the first whole sign-off run are the next work. The RTL is not
frozen yet.

| target | limit | measured | source |
|---|---|---|---|
| core cycles per event, sustained fast mode | at most 24 | 24.00 | bench `+test=workload`, sign-off `bench` (commit 6905e43) |
| close to first record, every event, both modes | exactly 72 | 72 in every run | bench, all runs that print it (commit 6905e43) |
| unpadded close-to-output path, fast mode | at most 63 cycles | 60 by the core schedule | specification, Core schedule; own script open |
| placed setup slack, func_fast, slow corner | at least -0.42 ns (this milestone) | +0.62 ns | `make place`, commit 22e5eea |
| placed setup slack, func_slow / scan_shift | | +3.94 / +6.02 ns | `make place`, commit 22e5eea |
| utilization at the floorplan | 52% | 52.0% with scan flops (53% placed) | `make floorplan`, `make place` |
| cells | planned 64,000 (locked) | 57,390 synthesized, 65,449 placed | synthesis and placement, ARRAY_DEPTH 8 |
| equivalence, placed netlist against RTL | equal | equal | `make equivalence-place` |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 24 of 30 / passed | sign-off `mutants`; open |
| clock insertion / skew | 2.7 ns / 0.6 ns | no tree yet | open |
| static IR drop | 3% | not run | open |

Open items with their figures are in [signoff/pending](signoff/pending) once a whole sign-off run has been made.

## Tools

The sign-off is the machine's `signoff` command, which the project needs and never wraps: a result counts as signed
off only when `signoff run signoff/tsf_slice.toml` ends in `SIGNOFF PASS`. Synthesis, layout, simulation and
equivalence tools, their versions and which runs each step are in [tools/README.rst](tools/README.rst). OpenROAD draws
the layout pictures, Verilator builds the bench as the sign-off does, and Python 3 with pytest runs the reference model
and the vector generator.

## Tests

The test command is `make ci`. It runs the model's tests, the sign-off's `lock`, `design`, `bench` and `mutants`
checks, the flow from synthesis through placement, equivalence of the placed netlist with the RTL, the sign-off's early
check of the placed design, and the floorplan check, and closes with a count of passed and failed steps.

| command | what it does |
|---|---|
| `make model-test` | tests of the reference model |
| `make vectors` | regenerates `tests/cases/*.vec` from the reference model |
| `make function` | sign-off of lock, design, bench and mutants |
| `make synth floorplan scan pdn place` | layout stages, each saved under `build/flow` |
| `make equivalence-place` | placed netlist against the RTL |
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
| `constraints/` | SDC for func_fast, func_slow and scan_shift |
| `flow/` | floorplan, power grid, scan and placement scripts and settings |
| `tools/` | tool include, synthesis script and tool notes |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | CI driver and the project's own checks |
| `runs/` | table of runs and records of the runs that decided something |

The block is one level, so flat timing across a hierarchy does not apply.
