# Sitkan-TSF slice

`tsf_slice` is one of the eight identical slices of a level-1 pixel track-trigger ASIC in IHP SG13G2. It builds
events from six detector-plane hit streams into six SRAM event buffers, clusters the hits along pixel columns, maps
them to plane coordinates, finds track segments (seed in y1, pair in y2, confirmation in y3 and two of three x planes)
and sends 64-bit segment records exactly 72 core cycles after each event closes, at 120.24 MHz in fast mode or
80.16 MHz in slow mode. Registers are reached over APB3. The block is flat: about 70,000 routed cells and eight SRAM
macros.

![Routed layout](doc/images/tsf_slice_routed.png)

The picture is the release layout (six event buffers in a north and a south row, the two output buffers back to back
at the east end), drawn from `build/flow/final.def` of commit bf1773f.

## Status

**Release 1.1** is commit ddbe0ee (tag v1.1): release 1.0.1's layout changed in metal and via layers only, with 13 of
its spare cells, so that a masked error cause no longer sets `ERR_STATUS` and `ID` reads 0x54534602 (interface, Error
flags and Registers). `signoff run signoff/tsf_slice_eco.toml --release`, the configuration of the variant
`tsf_slice_eco`, ends in **SIGNOFF PASS** (31 passed) in func_fast, func_slow and scan_shift at the slow, typical and
fast corners, after a run of its own had recorded its figures (run release-03, [runs/release-03.rst](runs/release-03.rst)).
Its `frozen` check holds ports, pins and their order, outline, placement, base layers and the clock tree to the 1.0
layout, and its goals of no cell added, removed, moved or resized and at most 49 nets rerouted hold (43 were; the ECO
in [runs/eco-metal-01.rst](runs/eco-metal-01.rst)). Worst setup and hold (+0.829 / +0.061 ns), power and the clock
targets are 1.0.1's. Every own check and both view checks pass on the 1.1 layout, RTL and bench, and its LEF equals
1.0's. Release 1.0.1 stays buildable and signed off as it is: `rtl/`, `tb/`, `model/`, `tests/cases/` and the 1.0 flow
are unchanged, 1.1's sources are patches under `eco/` that make applies to a copy in `build/eco/src`, and
`git checkout v1.0.1 && make signoff` builds and signs off 1.0.1 alone. From a fresh checkout with an empty build
folder, `make signoff SIGNOFF_FLAGS=--record` rebuilds and signs off 1.0.1 and then 1.1, with DRC's extra rules, every
own check on both layouts and both view checks on both sets of views, and exits 0 in 4 h 8 min (run signoff-10 at
commit 7cb2506, [runs/signoff-10.rst](runs/signoff-10.rst)): **SIGNOFF PASS** for `tsf_slice` (28 passed) and for
`tsf_slice_eco` (29 passed), with the figures as recorded. Its netlists, DEFs and timing models equal the working
build's byte for byte, and its GDS files hold the same records but for their dates. `lock` had no locked limits beside
the clone to compare; it passed in the release runs release-02 and release-03.

![Release 1.1 ECO](doc/images/tsf_slice_eco_1p1.png)

The ECO's nets in yellow over the 1.0 layout's cells (`make eco-picture`, run eco-metal-01).

**Release 1.0.1** is commit c414420, and the block is signed off: at that commit `make signoff
SIGNOFF_FLAGS=--record`, from a fresh checkout with an empty build folder, exits 0 in 2 h 11 min (run signoff-08,
[runs/signoff-08.rst](runs/signoff-08.rst)). The sign-off ends in **SIGNOFF PASS** with DRC's extra rules, in
func_fast, func_slow and scan_shift at the slow, typical and fast corners; the routed netlist is proved equal to the
placed one; every own check and both view checks pass. `signoff run signoff/tsf_slice.toml --release` at the same
commit ends in **SIGNOFF PASS** as well (run release-02, [runs/release-02.rst](runs/release-02.rst)). Release 1.0.1
has release 1.0's layout (commit 48ed8a0, run release-01); only its timing models differ, whose output tables now
hold figures timed on the routed layout ([runs/views-02.rst](runs/views-02.rst)). The figures in `runs/signoff.csv`
did not move. **RTL freeze:** the RTL of commit 6905e43 (`rtl/` unchanged since) is frozen; a later RTL change needs
a reason from a report, a review or a failing test.

Frozen outline (a locked goal on die area): die 2636.64 x 1659.42 um (4,375,293 um2 against at most 4,375,300), core
2607.84 x 1629.18 um, 52.0% utilization with scan flops at the floorplan and 53.23% placed without the 1,550 spare cells
(53.65% with them). The core size is fixed in `flow/settings.mk`.

Figures are from signoff-08 (commit c414420, the layout of release 1.0) where the sign-off or an own check
measures them.

| target | limit | measured | run |
|---|---|---|---|
| core cycles per event, sustained fast mode | at most 24 | 24.00 | bench `+test=workload` (sign-off `bench`), signoff-08 |
| close to first record, every event, both modes | exactly 72 | 72 in every run | bench, signoff-08 |
| unpadded close-to-output path, fast mode | at most 63 cycles | 48 in the workload; 60 by the core schedule | `make unpadded-path`, signoff-08 |
| setup / hold slack, all modes, slow, typical and fast corners | at least 0 | +0.829 / +0.061 ns | sign-off `slack`, signoff-08 |
| clock insertion, func_fast / func_slow, slow corner, late derate | at most 2.7 ns | 2.513 / 2.498 ns | `make clock-tree` with extracted parasitics, signoff-08 |
| clock skew, memories included | at most 0.6 ns | 0.480 ns | `make clock-tree`, signoff-08 |
| memory clock lead on the flops' mean, slow corner | about 0.25 ns | 0.206 ns (each memory aimed 0.25 ns ahead of its own registers at the clock tree) | flow clock report, [runs/cts-03.rst](runs/cts-03.rst) |
| shortest core_clk phase over 20 mode switches | at least 4.158 ns | 4.158 ns, first event after each switch at 72 | `make mode-switch` on the routed netlist, signoff-08 |
| static IR drop | at most 3% | 0.047%, fed at the chip's strap crossings | sign-off `ir`, signoff-08 |
| power, fast workload | | 83.3 mW | sign-off `power`, signoff-08 |
| DRC and LVS | clean | clean | sign-off `drc` with the extra rules (6,490 s), `lvs`, signoff-08 |
| cells | about 32,000 by the specification; at most 64,000 planned (locked) | 57,414 synthesized, 67,047 placed (1,550 spares included), 70,130 routed without fill | sign-off `size`; placement and routing |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | sign-off `mutants`, signoff-08 |
| line and branch coverage | 90% | 100% / 100% | sign-off `coverage`, signoff-08 |
| scan chains | 16, domain-pure | 16 chains of 79 to 720 registers shift through | `make scan-shift` on the routed netlist, signoff-08 |
| spare cells | 1 to 2% of the cell area | 1,550 cells, 17,690 um2, 1.54% | placement report, [runs/signoff-07.rst](runs/signoff-07.rst) |

The specification estimated about 32,000 cells from the area of the logic. The first synthesis
([runs/synth-01.rst](runs/synth-01.rst)) gave 57,324 cells at ARRAY_DEPTH 8, nearly twice that, because about 12,500
of them are small AOI gates of the register read and table select multiplexers; the area was close to the estimate.
The locked 64,000 is a ceiling on the synthesized count, not the planned size.

Closed since the first sign-off:

- The memories' clocks lead their registers as planned, on branches of their own, and the worst read slack rose from
  +0.454 to +0.829 ns ([runs/cts-03.rst](runs/cts-03.rst)).
- The routed netlist is proved equal to the placed one (`make equivalence-route-place`), which is proved equal to the
  RTL, so the proofs chain; the direct comparison with the RTL never reached an answer (tools/README.rst).
- A post-route ECO stage repairs late misses on the routed database ([runs/eco-01.rst](runs/eco-01.rst)), and the
  layout carries spare cells for metal-only changes.
- Hand-off views build from a fresh checkout with `make views`, including an SDC per mode and corner that reads on
  its own and gives the working SDCs' port slacks exactly ([runs/views-01.rst](runs/views-01.rst)).
- The timing models agree with flat timing: their output tables are timed on the routed layout at 6 clock slews and
  11 loads from 0 to 0.1 pF, and `make check-models` passes, within 0.7 ps between the load points
  ([runs/views-02.rst](runs/views-02.rst)).

Open items and weaknesses:

- The models' clock-slew axis (0 to 0.8 ns) was not checked between its points; the model check times the clock
  ports with a slew of 0.
- DRC's density rules are not run on the block (the `drc` check's note in signoff-10): the slice has no metal fill,
  and its density is left to the chip's fill and DRC (integration notes, Pins and power).
- Release 1.1 bench: an unmasked cause exactly at a clear's edge cannot be isolated at the ports, because later causes
  set the bit too; that rule is tested in the reference model's tests only (run eco-function-01).
- Release 1.1 ECO plan: the address and read decode nets are found by their function over 8,192 simulated patterns;
  the sign-off's `equiv` against the resynthesized 1.1 RTL is what proves the result.
- Control mutant 103 (the x1 mapper's data register loaded without `cluster_valid`) survives. No output can show it,
  because the comparator banks load the mapped coordinates only with `mapped_valid`.
- The IR figure rests on the assumed density of the chip's TopMetal2 grid (integration notes, Pins and power).
- The timing models leave out the bounds of the reset crossings; the integration notes give the budgets that the
  chip's SDC must carry for `rst_n` and `presetn`.
- The ECO stage's antenna rounds have not yet met a real violation, and its setup repair has only met a margin set high on purpose.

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

`make signoff` rebuilds the layout to GDS, proves the routed netlist equal to the placed one, runs the whole sign-off
and every own check, and then checks the hand-off SDCs and timing models. It then does the same for release 1.1
(`make signoff-eco`): it applies the patches under `eco/` to a copy of the sources, synthesizes the patched RTL as the
reference, makes the metal-only ECO on the routed 1.0 database, runs the whole sign-off of `signoff/tsf_slice_eco.toml`,
every own check on the ECO's netlist and layout and on the 1.1 RTL and bench, and both view checks on the 1.1 views. `make views` builds every hand-off view
from a fresh checkout into `build/views` (about 16 minutes on 8 threads): it runs the layout flow, has the sign-off
extract the parasitics, and writes the LEF, a Liberty model and an SDC for each mode and corner.

| command | what it does |
|---|---|
| `make model-test` | tests of the reference model |
| `make vectors` | regenerates `tests/cases/*.vec` from the reference model |
| `make function` | sign-off of lock, design, bench, coverage and mutants |
| `make synth floorplan scan pdn place stitch clock_tree global_route route eco gds` | layout stages, each saved under `build/flow` |
| `make eco-demo` | the ECO stage on a layout routed without the clock-tree and global-route repairs, in `build/eco-demo` |
| `make checks` | own checks: assertions, mode-switch, reset-x, scan-shift, clock-tree, utilization, unpadded-path |
| `make signoff` | layout to GDS, routed equivalence, the whole sign-off, the own checks and the view checks |
| `make views` | hand-off views in `build/views`: GDS, LEF, a Liberty model and an SDC for each mode and corner, netlist, DEF, SPEF |
| `make check-handoff-sdc` | port slacks with the hand-off SDCs against the working ones |
| `make check-models` | each Liberty model against the flat timing of the routed layout |
| `make power-sources` | supply feed points of the IR drop check, from the routed DEF |
| `make equivalence-place` | placed netlist against the RTL |
| `make equivalence-route-place` | routed netlist against the placed one |
| `make early` | the sign-off's early check of the placed design |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make eco-sources` | release 1.1: the 1.0 sources with `eco/*.patch` applied, in `build/eco/src` |
| `make eco-model-test eco-vectors` | 1.1: tests of the patched model; its vectors regenerated and compared with the patched ones |
| `make eco-bench` / `make eco-bench-1.0` | 1.1: the patched bench on the 1.1 RTL (must pass) and on the 1.0 RTL (must fail) |
| `make eco-synth eco-plan eco-metal eco-picture eco-gds` | 1.1: patched RTL synthesized, ECO plan, metal-only ECO on the 1.0 database, its picture and GDS, in `build/eco` |
| `make eco-checks` | 1.1: the own checks on the ECO layout and on the 1.1 RTL and bench |
| `make eco-views` | 1.1: hand-off views in `build/eco/views`; the LEF must equal 1.0's |
| `make eco-check-models eco-check-handoff-sdc` | 1.1: both view checks on the 1.1 views |
| `make signoff-eco` | 1.1: the whole sign-off of `signoff/tsf_slice_eco.toml`, own checks and view checks |

`build/` holds every result and is never committed; it may be a link to a larger disk.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `tsf_slice` |
| `model/` | reference model, its tests and the vector generator |
| `tb/`, `tests/cases/` | top-level testbench and its vectors; bad inputs of the project's own checks |
| `constraints/` | SDC for func_fast, func_slow and scan_shift |
| `flow/` | layout scripts and settings: floorplan, scan, power grid, placement, clock tree, routing, ECO, views |
| `tools/` | tool include, synthesis script and tool notes |
| `eco/` | release 1.1 as patches on the 1.0 sources, and the make rules that apply them |
| `signoff/` | sign-off configurations (1.0 and its 1.1 variant `tsf_slice_eco`) and the locked limits |
| `scripts/` | CI driver and the project's own checks |
| `runs/` | table of runs and records of the runs that decided something |
