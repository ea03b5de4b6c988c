# Sitkan-TSF slice

`tsf_slice` is one of the eight identical slices of a level-1 pixel track-trigger ASIC in IHP SG13G2. It builds
events from six detector-plane hit streams into six SRAM event buffers, clusters the hits along pixel columns, maps
them to plane coordinates, finds track segments (seed in y1, pair in y2, confirmation in y3 and two of three x planes)
and sends 64-bit segment records exactly 72 core cycles after each event closes, at 120.24 MHz in fast mode or
80.16 MHz in slow mode. Registers are reached over APB3. The block is flat: about 65,000 placed cells and eight SRAM
macros.

![Routed layout](doc/images/tsf_slice_routed.png)

The picture is the routed design (six event buffers in a north and a south row, the two output buffers back to back
at the east end), drawn by `make gds` at commit 3006449 on the frozen outline.

## Status

The sign-off command gives **SIGNOFF PASS**: the whole run signoff-06 on the routed layout passed all 30 checks that
apply, DRC with the extra rules and LVS among them, in func_fast, func_slow and scan_shift at the slow, typical and
fast corners ([runs/signoff-06.rst](runs/signoff-06.rst)). The project's own checks pass on the same layout (run
checks-01). One own step is open and listed in [signoff/pending](signoff/pending): the equivalence of the routed
netlist with the RTL ends without an answer (below). **RTL freeze:** the RTL of commit 6905e43 (`rtl/` unchanged since) is frozen; a later RTL change needs a reason
from a report, a review or a failing test.

Frozen outline: die 2636.64 x 1659.42 um, core 2607.84 x 1629.18 um (core area 4.249 mm2), 52.0% utilization with
scan flops at the floorplan (0.5203 by the floorplan report) and 53.2% placed. The core size is fixed in
`flow/settings.mk`.

| target | limit | measured | run |
|---|---|---|---|
| core cycles per event, sustained fast mode | at most 24 | 24.00 | bench `+test=workload` (sign-off `bench`) |
| close to first record, every event, both modes | exactly 72 | 72 in every run | bench, every run that prints it |
| unpadded close-to-output path, fast mode | at most 63 cycles | 48 in the workload; 60 by the core schedule | `make unpadded-path` |
| setup / hold slack, all modes, slow, typical and fast corners | at least 0 | +0.454 / +0.063 ns | sign-off `slack`, runs signoff-05 and -06 |
| clock insertion, func_fast / func_slow, slow corner, late derate | at most 2.7 ns | 2.485 / 2.464 ns | `make clock-tree` on the routed layout with extracted parasitics, run checks-01 |
| clock skew, memories included | at most 0.6 ns | 0.462 ns | `make clock-tree`, as above |
| shortest core_clk phase over 20 mode switches | at least 4.158 ns | 4.158 ns, first event after each switch at 72 | `make mode-switch` on the routed netlist, run checks-01 |
| static IR drop | at most 3% | 0.04%, fed at the chip's strap crossings | sign-off `ir`, runs signoff-05 and -06 |
| power, fast workload | | 82.2 mW | sign-off `power`, runs signoff-05 and -06 |
| DRC and LVS | clean | clean (DRC with the extra rules, 7,639 s) | sign-off `drc`, `lvs`, run signoff-06 |
| cells | planned 64,000 (locked) | 57,414 synthesized, 65,497 placed, 69,818 routed without fill | sign-off `size`; placement and routing |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | sign-off `mutants`, run signoff-06 |
| line and branch coverage | 90% | 100% / 100% | sign-off `coverage`, run signoff-06 |
| scan chains | 16, domain-pure | 16 chains of 79 to 720 registers shift through | `make scan-shift` on the routed netlist, run checks-01 |

Open items and weaknesses:

- The equivalence of the routed netlist with the RTL by the project's own step (`make equivalence-route`) ends
  without an answer: the clock tree's copies of the array clock gates leave 665 registers without a partner, and
  the search runs out of its budget in four runs with different settings (tools/README.rst). The placed netlist is proved equal to the RTL in CI, and the sign-off's `rtl`
  and `equiv` checks pass on the routed netlist.
- Control mutant 103 (the x1 mapper's data register loaded without `cluster_valid`) survives. No output can show it,
  because the comparator banks load the mapped coordinates only with `mapped_valid`.
- The IR figure rests on the assumed density of the chip's TopMetal2 grid (integration notes, Pins and power).
- The worst setup path is an event buffer's read, and that memory's clock arrives after its read register's rather
  than the planned 0.25 ns ahead; the path meets with 0.454 ns to spare.
- The Liberty models leave out the exceptions that end at a clock, so they time the synchronized crossings more
  tightly than the sign-off does.

The block is one level, so flat timing across a hierarchy does not apply.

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

`make signoff` rebuilds the layout to GDS and runs the whole sign-off and every own check.

| command | what it does |
|---|---|
| `make model-test` | tests of the reference model |
| `make vectors` | regenerates `tests/cases/*.vec` from the reference model |
| `make function` | sign-off of lock, design, bench, coverage and mutants |
| `make synth floorplan scan pdn place stitch clock_tree global_route route gds` | layout stages, each saved under `build/flow` |
| `make checks` | own checks: assertions, mode-switch, reset-x, scan-shift, clock-tree, utilization, unpadded-path |
| `make signoff` | layout to GDS, equivalence of the routed netlist, the whole sign-off and the own checks |
| `make views` | hand-off views in `build/views`: GDS, LEF, a Liberty model for each mode and corner, netlist, DEF, SPEF, SDC |
| `make power-sources` | supply feed points of the IR drop check, from the routed DEF |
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
