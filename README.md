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

The current release is **1.1**; release 1.2, a power release on a new mask set, is in work on main (below).

| release | tag and commit | what changed | sign-off run |
|---|---|---|---|
| 1.0 | v1.0, 48ed8a0 | first release | release-01 ([runs/release-01.rst](runs/release-01.rst)) |
| 1.0.1 | v1.0.1, c414420 | 1.0's layout; timing models' output tables timed on the routed layout | signoff-08, release-02 |
| 1.1 | v1.1, ddbe0ee | metal-only ECO on 1.0.1 with 13 spare cells: a masked error cause no longer sets `ERR_STATUS`; `ID` reads 0x54534602 | release-03, signoff-09, signoff-10 |

Each release stays buildable and signed off from its tag: `git checkout v1.0.1 && make signoff` builds and signs off
1.0.1 alone (2 h 11 min, run signoff-08), and `git checkout v1.1 && make signoff` builds and signs off 1.0.1 and then
1.1 as a metal-only ECO on it (4 h 8 min, run signoff-10 at 7cb2506, which changed only records since v1.1). Each
ends in **SIGNOFF PASS** from a fresh checkout with an empty build folder; the records are in `runs/`.

On main, release 1.1 is folded into the sources: its patches are applied to `rtl/`, `model/`, `tb/` and
`tests/cases/`, the vectors regenerate byte for byte from the model, and the metal-only ECO machinery (the patches,
the `tsf_slice_eco` configuration, its make rules, its planner and its ECO script) has left main, because its
planner finds 1.1's nets by their names and functions and serves no other change; it stays at tag v1.1. The
post-route ECO stage (`make eco`) stays. The bench and vectors are locked at 1.1's. Main's layout and figures are
1.1's until 1.2 is declared: power 83.3 mW in the fast workload against the 1.2 goal of at most 70.0 mW.

Frozen outline (a locked goal on die area): die 2636.64 x 1659.42 um (4,375,293 um2 against at most 4,375,300), core
2607.84 x 1629.18 um, 52.0% utilization with scan flops at the floorplan and 53.23% placed without the 1,550 spare cells
(53.65% with them). The core size is fixed in `flow/settings.mk`.

Figures are from signoff-08 (commit c414420, the layout of release 1.0, whose figures 1.1 keeps) where the sign-off
or an own check measures them.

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
and every own check, and then checks the hand-off SDCs and timing models. `make views` builds every hand-off view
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
