# Sitkan-TSF slice

`tsf_slice` is one of the eight identical slices of a level-1 pixel track-trigger ASIC in IHP SG13G2. It builds
events from six detector-plane hit streams into six SRAM event buffers, clusters the hits along pixel columns, maps
them to plane coordinates, finds track segments (seed in y1, pair in y2, confirmation in y3 and two of three x planes)
and sends 64-bit segment records exactly 72 core cycles after each event closes, at 120.24 MHz in fast mode or
80.16 MHz in slow mode. Registers are reached over APB3. The block is flat: about 73,600 routed cells and eight SRAM
macros in a die of 2363.52 x 1489.32 um.

![Routed layout](doc/images/tsf_slice_routed.png)

The picture is the release 2.1 layout (six event buffers in a north and a south row, the two output buffers back to
back at the east end of the band), drawn by `flow/picture.tcl` from `build/flow/final.def` of run signoff-15 (layout
of commit 8fb5a0e) and scaled to 800 pixels wide with ImageMagick.

## Status

The current release is **2.1** (tag v2.1): release 2.0's footprint, programming model and flow with six defects of
2.0's RTL mended, in a new layout on all layers. A header now ends a packet whose trailer was lost in a mode switch's
clock stop, the last-closed mark no longer refuses a slot's next turn after a late close, a closed slot refuses a late
packet of its event, and the APB handshake holds through either reset. The design review lists the six defects
(Release 2.0 defects mended in release 2.1). The pins, outline and memory places are 2.0's, so a chip floorplan made for
2.0 stands for 2.1. The figures of 2.0 and 2.1 side by side are in [runs/signoff-15.rst](runs/signoff-15.rst), and
what changed for the chip is in the integration notes.

| release | tag and commit | what changed | sign-off run |
|---|---|---|---|
| 1.0 | v1.0, 48ed8a0 | first release | release-01 |
| 1.0.1 | v1.0.1, c414420 | 1.0's layout; timing models' output tables timed on the routed layout | signoff-08, release-02 |
| 1.1 | v1.1, ddbe0ee | metal-only ECO on 1.0.1 with 13 spare cells: a masked error cause no longer sets `ERR_STATUS`; `ID` reads 0x54534602 | release-03, signoff-09, signoff-10 |
| 1.2 | v1.2, 2f89ff1 | new layout on all layers: clock gates on 135 more register groups, clock tree planned for them; 1.1's function and footprint | signoff-11, release-04 |
| 1.2.1 | v1.2.1, 079bb5d | 1.2's layout; timing models' output tables with clock slews at 0.15, 0.3 and 0.6 ns too (1.2's read up to 9.7 ps early between points, run views-03) | signoff-12, release-05 |
| 2.0 | v2.0, 7d21967 | new footprint: 1.2's function in a die 19.5% smaller at 65% starting utilization; clock tree with no gate left without a load | signoff-13, release-06 |
| 2.1 | v2.1, e1fe56b | new layout on all layers in 2.0's footprint: six RTL defects of 2.0 mended (packet rules after a lost trailer, last-closed mark, late packet while closed, APB handshake through `rst_n` and `presetn`) | signoff-15, release-08 |

Each release stays buildable and signed off from its tag: `git checkout v1.0.1 && make signoff` builds and signs off
1.0.1 (2 h 11 min, run signoff-08), `git checkout v1.1 && make signoff` builds 1.0.1 and then 1.1 as a metal-only ECO
on it (4 h 8 min, run signoff-10), `git checkout v1.2 && make signoff` builds and signs off 1.2 (1 h 36 min, run
signoff-11), `git checkout v1.2.1 && make signoff` does the same for 1.2.1 (1 h 14 min, run signoff-12), and
`git checkout v2.0 && make signoff` for 2.0 (53 min, run signoff-13), and `git checkout v2.1 && make signoff` for 2.1
(58 min, run signoff-15). Each ends in **SIGNOFF PASS** from a fresh checkout with an empty build folder. From 1.2 on, 1.1 is folded into the sources, and
1.1's metal-only ECO stage and planner stay at tag v1.1, because the planner finds 1.1's nets by name and function and
serves no other change. No other ECO or metal-change script is kept, because none serves only an earlier layout: the
post-route ECO stage (`make eco`) runs on every layout, 2.1's included. The bench and vectors are locked at 1.1's.

Targets of release 2.1, from run signoff-15 (`make signoff` from a fresh checkout: the sign-off, the own checks and
the view checks of one layout):

| target | limit | measured | check |
|---|---|---|---|
| core cycles per event, sustained fast mode | at most 24 | 24.00 | bench `+test=workload` (sign-off `bench`) |
| close to first record, every event, both modes | exactly 72 | 72 in every run | bench |
| unpadded close-to-output path, fast mode | at most 63 cycles | 48 in the workload; 60 by the core schedule | `make unpadded-path` |
| setup / hold slack, all modes, slow, typical and fast corners | at least 0 | +0.865 / +0.048 ns | sign-off `slack` |
| clock insertion, func_fast / func_slow, slow corner, late derate | at most 2.7 ns | 2.554 / 2.566 ns | `make clock-tree` with extracted parasitics |
| clock skew, memories included | at most 0.6 ns | 0.534 ns | `make clock-tree` |
| clock gates clocked without a load | none | 0 of 2,957 | `make clock-tree` |
| shortest core_clk phase over 20 mode switches | at least 4.158 ns | 4.158 ns; the first event after each of the 20 windows leaves at C + 72, with 295 words (19 trailers) lost in the clock stops (run mode-switch-01) | `make mode-switch` on the routed netlist |
| static IR drop | at most 3% | 0.049%, fed at the chip's strap crossings | sign-off `ir` |
| power, fast workload | at most 70.0 mW | 61.11 mW | sign-off `power` and its `power_mw` goal |
| die area | at most 3,600,000 um2 | 3,520,038 um2 (2363.52 x 1489.32 um) | sign-off `die_area_um2` goal |
| DRC and LVS | clean | clean | sign-off `drc` with the extra rules, `lvs` |
| cells | 64,000 planned (locked) | 57,743 synthesized, 73,567 routed without fill | sign-off `size`; routed DEF |
| mutants caught by the locked bench (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 15 of 20 (27 / 18 with the extra bench) | sign-off `mutants` |
| line and branch coverage | 90% | 100% / 99.7% (one branch that needs `scan_en` high, run mutants-01) | sign-off `coverage` |
| scan chains | 16, domain-pure | 16 chains of 79 to 722 registers shift through (10,907 registers) | `make scan-shift` on the routed netlist |
| spare cells | 1 to 2% of the cell area | 1,550 cells, 17,690 um2, 1.36% of the routed cell area | `make utilization`; sign-off cell area |
| utilization at the outline's rule | 65%, up to 67.5% placed | 66.72% placed | `make utilization`, `make check-floorplan` |
| footprint | 2.0's, pin order of 1.2 | LEF SIZE, 394 PIN sections and 8 memory places equal; pins on each edge in 1.2's order | `make footprint` |

The die is frozen by a goal on its area in `signoff/tsf_slice.toml` and by the locked goal of 1.x, and the core size is
fixed in `flow/settings.mk`. Run records are in [runs/](runs/), the table of runs in `runs/runs.csv`.

Open items and weaknesses:

- Mutants 1, 23 and 11 survive the sign-off's mutants check, whose own proof on the whole block gives no answer for
  them. Each was decided on its unit (`make mutant-proofs`, run mutants-01): 1 and 23 are equivalent, and 11 is
  equivalent while `scan_en` is low and differs only after it rises, where the chip shifts its chains. For the same
  reason no run reaches the `else` of that write condition (`rtl/tsf_seed_queue.sv:126`), the one branch of 359 left
  uncovered.
- Control mutant 105 (`request_stale` never set) survives. Since the core waits for the APB side's core-in-reset flag
  to rise and fall after each reset, that side has withdrawn any request left over from before the reset by the time
  the core can take one, so no input sequence shows the stale flag at the ports.
- Control mutant 108 (the x1 mapper's data register loaded without `cluster_valid`) survives. No output can show it,
  because the comparator banks load the mapped coordinates only with `mapped_valid`.
- `pclk`'s insertion rose from 0.93 ns in 2.0 to 1.17 ns in 2.1 (slow corner, mean arrival at the APB port
  registers, run signoff-15), and `apb_rdata`'s clock-to-output with it, although the 84 APB registers lie closer
  together. The cause has not been analysed. It stays well under the 2.7 ns limit, and the port skew and budgets pass.
- Release 2.1's worst hold slack is +0.048 ns (2.0: +0.029 ns), on a path from the pin `scan_in[10]`.
- The reset budgets for the chip's SDC are timed on the 2.1 layout (run signoff-15); the notes of 1.0 to 1.2 carried
  1.0's figures, which 1.2 did not keep (6.15 ns for `rst_n` into the core, not 6.88; integration notes, Resets).
- Release 1.2's timing models read clock-to-output up to 5.6 ps early at a clock slew of 0.3 ns and 9.7 ps at 0.6 ns
  (run views-03); 1.2.1's, 2.0's and 2.1's are within 1.5 ps at every slew checked.
- A short `rst_n` pulse (0.09 to 6.8 ns) during a fast-to-slow clock stop lets the clock mux start the switch again,
  and the fast gate closes for one cycle, so the core skips one `clk_bx3` edge (run interface-01). No phase shorter than
  half the fast period was seen, and the rule that senders hold their words until the seventh edge after `rst_n` rises
  covers it.
- Outside a mode switch window, a packet whose trailer was lost still takes the plane's next header as a protocol
  error (flag 7) and goes on, so the next packet is swallowed. The locked 1.1 vectors (the errors and timeouts runs)
  require this rule, so the fix of defect D1 is scoped to packets that were open in a window.
- The reference model and the vectors keep release 1.1's rules where the six 2.1 mends changed them (design review,
  Release 2.0 defects mended in release 2.1). The mends are tested by the extra bench's directed runs and by
  `make mode-switch`, and `make register-trace` compares against 1.1's RTL with the mends patched in.
- The mode-switch check simulates the routed netlist without cell delays, so the phases it measures come from the
  clock mux's logic. Each sender moves to the new clock at an offset of 0 to 120 ns after the bench sees `core_clk`
  stop, which a sender on the chip cannot see.
- DRC's density rules are not run on the block: the slice has no metal fill, and its density is left to the chip's
  fill and DRC (integration notes, Pins and power).
- Release 1.1 bench: an unmasked cause exactly at a clear's edge cannot be isolated at the ports, because later causes
  set the bit too; that rule is tested in the reference model's tests only (run eco-function-01).
- The IR figure rests on the assumed density of the chip's TopMetal2 grid (integration notes, Pins and power).
- The timing models leave out the bounds of the reset crossings; the integration notes give the budgets that the
  chip's SDC must carry for `rst_n` and `presetn`.
- `scripts/plan_pins.py` takes the memory rows' end at 2150.87 um, before the channels' rounding to sites (2151.41 um
  in the layout), so the first APB and scan pins sit 0.51 um outside the rows' halo instead of 1 um.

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
| `make mutant-proofs` | mutants 1, 23 and 11 proved on their own units, with a control that must differ |
| `make synth floorplan scan pdn place stitch clock_tree global_route route eco gds` | layout stages, each saved under `build/flow` |
| `make eco-demo` | the ECO stage on a layout routed without the clock-tree and global-route repairs, in `build/eco-demo` |
| `make checks` | own checks: assertions, register-trace, mode-switch, reset-x, scan-shift, clock-tree, utilization, unpadded-path |
| `make register-trace` | every bench run on release 1.1's RTL (commit f3997b7) with release 2.1's six mends patched in (`tests/cases/register-trace/release_2p1_mends.patch`) and on the working tree, with every signal of the design compared in every time step, gated clocks aside |
| `make signoff` | layout to GDS, routed equivalence, the whole sign-off, the own checks and the view checks |
| `make views` | hand-off views in `build/views`: GDS, LEF, a Liberty model and an SDC for each mode and corner, netlist, DEF, SPEF |
| `make check-handoff-sdc` | port slacks with the hand-off SDCs against the working ones |
| `make check-models` | each Liberty model against the flat timing of the routed layout |
| `make check-models-clock-slews` | the same at clock slews of 0.125, 0.25 and 0.5 ns, between the points of the models' tables |
| `make footprint` | the LEF's SIZE and PIN sections and the memories' places against the 2.0 footprint, and the pins' order along each edge against 1.2's |
| `make reset-budgets` | budgets of `rst_n` and `presetn` at the pins for the chip's SDC, from the port timing that `make check-models` writes |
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
