Release 1.2 power recovery: gated RTL and its closed layout
===========================================================

Release 1.2 gates the register groups that run power-01 found clocked in every cycle while they hold their value.
This record covers the RTL, its checks, the layouts that were tried on the way to a closed one, and the power
that the sign-off measures on it, against release 1.1's breakdown.

RTL
---

Every gate is the existing ``tsf_clock_gate`` with ``scan_en`` as its test enable, and every enable is open in
reset. Each register keeps its own load condition inside its gated block, so a gate only removes edges in which
its whole group holds.

.. list-table::
   :header-rows: 1

   * - unit
     - groups
     - registers
     - gates
     - enable of each gate
   * - ``tsf_config``
     - each offset table (plane and axis), the other settings, ``reg_rdata``
     - 2,544
     - 14
     - a taken write to that table; any taken write; any taken request
   * - ``tsf_close_control``
     - each slot's state, each close-queue entry, ``load_tag``
     - 1,368
     - 41
     - any update of the slot, including a completion of a lower slot of its group and a rank not 0; a push to or a
       close of the entry; a pop
   * - ``tsf_event_builder`` (6)
     - hit counts, four slots to a gate
     - 960
     - 48
     - a free of one of its slots, or a hit written into one of them
   * - ``tsf_seed_queue`` (2)
     - each entry
     - 832
     - 32
     - a write to the entry, or a pop without a write

The handshake flags, ``err_status``, the mode logic, the synchronizers, ``deadline_reached``, ``group_total``,
the queues' pointers and counts and the head bounds stay on the free clock, because they load in most cycles or
must not wait for a gate (design review P9 and P10).

Checks of the RTL, all passing on the RTL of commit 81f87a4 (unchanged since):

- The sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``: lines 100%, branches 100%, mutants
  27 of 30 and 19 of 20 with the extra testbench (26 of 30 and 18 of 20 with the locked bench alone, as at a
  release, against bars of 26 and 14).
- ``make register-trace``: in every run of the bench, 7,220 signals of the gated RTL hold release 1.1's values
  after every time step (57,664,267 value changes compared). It fails on its bad input, a read data register that
  keeps its value on a write.
- ``make assertions``: 11 of 11 runs, with the new assertion that no seed queue takes a write in the cycle of a pop
  or into a full queue (design review P12). It fails in 10 of 11 runs with tests/cases/assertions/seed_pop_on_write.patch.

Surviving mutants in the new code: 1 and 23 narrow close control's rank enable, and 11 keeps a seed entry's write
condition stuck inside its gated block. All three change nothing while ``scan_en`` is low, because the gate is
closed in the cycles where they differ; the proof ran out of time rather than showing them equivalent. Mutants 30
and 104, which change behaviour that the locked bench never reaches (a core reset while a builder slot holds hits,
and a header for a slot already taken), are caught by the extra testbench ``tests/bench/tsf_slice_extra_tb.sv``
(runs ``reset_held_slot`` and ``taken_slot``), which passes on the RTL.

Layouts
-------

Each layout ran the whole flow from synthesis to GDS on 8 threads; insertion and skew are ``make clock-tree`` on the
sign-off's extracted parasitics, func_fast at the slow corner, and power is the sign-off's ``power`` check.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - insertion / skew (ns)
     - setup / hold (ns, flow)
     - power (mW)
   * - a
     - configuration, builder and seed gates; gate copies of five registers
     - 2.918 / 0.621 (tree stage)
     - +0.488 / -0.005 before the ECO stage
     - 63.84
   * - b
     - all four steps; copies of three registers, as in 1.1
     - 2.814 / 0.541
     - +0.198 / +0.055
     - 62.06
   * - e
     - every group on a new gate copy
     - 2.767 / 0.479
     - +0.403 / +0.053
     - 62.69
   * - f
     - the latest registers' clock paths sized to an aim
     - 2.665 / 0.542
     - +0.570 / +0.053
     - 62.75
   * - g
     - a gate copy's registers span at most 60 um
     - (not measured)
     - +0.685 / +0.055
     - 61.48
   * - h
     - a buffer on every clock port
     - 2.678 / 0.545
     - +0.471 / +0.054 (sign-off ``slack``)
     - 61.51
   * - i
     - every signal pin where release 1.1 has it
     - 2.652 / 0.532
     - +0.260 / +0.059 (sign-off ``slack``)
     - 61.08

In layout b the registers left on a gate's own cell arrived up to 0.17 ns after those on its copies (2.814 against
at most 2.640 ns), because the tree builder balanced the gate's own clock pin as a plain register. Giving every
group a copy (layout e) brought the latest gated register to 2.672 ns, but the builder pads the ungated registers
up to the copies' extra stage with small cells and overshot on some branches (2.767 ns). Layout f sizes up, after
the tree, the smallest cell on the latest register's clock path until no register arrives after 2.62 ns on
placement estimates: 43 cells, listed in ``clock_latest.rpt``. Tree-stage tries that did not help are in the
commit message of a189c21.

A sign-off run of ``slack``, ``clocks``, ``electrical`` and ``power`` on layout g failed two checks. Close control's
slot registers lie apart, so some gate copies drove long wires: clock slew up to 0.259 ns at the typical corner
against 0.15 ns. Layout g splits such groups until each spans at most 60 um (2,939 copies, 202 more). And the tree
builder had left ``clk_bx2``, which clocks seven registers of the clock mux, with no tree and its port with no
buffer. Layout h buffers every clock port whose net drives no single buffer. On layout h all four checks pass
(run ``timing-h`` of the working build at b263044)::

   PASS  power        5 of 5 items passed, 288 s
   PASS  electrical   28 of 28 items passed, 306 s
   PASS  slack        54 of 54 items passed, 307 s
   PASS  clocks       24 of 24 items passed, 755 s
   figures: power_mw=61.512 period_ns=8.3167 setup_slack_ns=0.47076 hold_slack_ns=0.053576

``make clock-tree`` on that run's parasitics: insertion 2.678 ns in func_fast and 2.675 ns in func_slow, skew
0.545 ns.

The new own check ``make footprint`` then failed on layout h: the pin placer had moved 262 of the 394 pins along
their edges, because it places them by the netlist's connections (``apb_rdata[0]`` from x 2207.04 to 2171.52 um).
A whole sign-off from a fresh checkout of b263044 had been started and was stopped, with every check but DRC
passed, because its layout broke the footprint. Layout i places every signal pin from the frozen footprint of
release 1.1 (``flow/tsf_slice_1p1.footprint``, written from 1.1's LEF and DEF). On layout i, at commit ddbd276's
flow (the working build):

- Sign-off ``slack``, ``clocks``, ``electrical``, ``power`` and ``ir`` pass (run ``timing-i``): setup +0.260 ns,
  hold +0.059 ns, 61.08 mW, IR drop 0.056%.
- Every own check passes: assertions, register-trace, mode-switch (shortest ``core_clk`` phase 4.158 ns over 20
  switches, 180 of 180 events at 72 cycles), reset-x, scan-shift (16 chains, 10,866 registers, through the new
  gates), clock-tree (2.652 / 2.641 ns, skew 0.532 ns), utilization (53.38%) and unpadded-path (48 cycles).
- ``make footprint``: SIZE, 394 PIN sections in order and 8 memory places equal release 1.1's. A pin's antenna
  figures are left out of the comparison; they describe the wires behind the pin, which are new.
- The placed netlist is proved equal to the RTL (``make equivalence-place``, on layout h's placement, which layout
  i's pins do not change in function).
- Spare cells: 1,550 cells, 17,690 um2, 1.36% of the routed cell area (1.53% of the placed logic).
- All of the sign-off but DRC (run ``nodrc-i``, 27 checks) passes, the ``power_mw`` goal included; mutants are 27
  of 30 and 19 of 20 with the extra testbench, and 86.7% and 90% by the locked bench alone.
- The hand-off SDC check and the timing model check pass on layout i's views.

The routed netlist's equivalence with the placed one then stopped INCONCLUSIVE on a control hazard: the offset
tables' gate enables decoded the held APB address and direction, which a gate's latch would sample while they
change (design review P13). Every gate of the configuration unit now opens on a taken request (709b605), which
changes nothing in the workload; on that RTL the function checks pass again (mutants as above) and register-trace
passes.

Layout j and k also removed each gate's own cell once its copies existed (bc975b9), which let the tree meet the
insertion aim with no cell sized (2.564 ns on placement estimates in layout k; setup +0.651 ns, hold +0.051 ns in
the flow's own timing). But the routed equivalence then found no partner for the 2,918 gate copies (INCONCLUSIVE,
unmatched registers), because it pairs each copy with the gate that it came from. So the cell stays, idle, as in
layout i (f98b7e2), and layout l is layout i with P13's fix. On layout l (working build, flow of f98b7e2) the
routed netlist is proved equal to the placed one (``make equivalence-route-place``), and a clean checkout of
94a9a00, which holds the same RTL, passed CI, the placed netlist's equivalence with the RTL included. The flow's own
timing gives setup +0.621 ns and hold +0.053 ns; two clock cells were sized to the aim (2.619 ns on placement
estimates). The sign-off's slack, clocks, electrical and power checks pass on it (run ``timing-l``)::

   PASS  electrical   28 of 28 items passed, 242 s
   PASS  slack        54 of 54 items passed, 243 s
   PASS  power        5 of 5 items passed, 300 s
   PASS  clocks       24 of 24 items passed, 461 s
   figures: power_mw=61.479 period_ns=8.3167 setup_slack_ns=0.64763 hold_slack_ns=0.063783

``make clock-tree`` on its parasitics gives 2.661 / 2.645 ns of insertion and 0.545 ns of skew.

Layout l is release 1.2's layout. A fresh checkout of commit 2dae1a4 rebuilt it byte for byte (synthesized netlist,
routed DEF and netlist equal by md5 to the working build's) and signed it off in run signoff-11.

Before and after
----------------

Release 1.1 is run power-01 (the sign-off's ``power`` check on the 1.1 layout at tag v1.1, 83.29 mW); release 1.2 is
the ``power`` check of run signoff-11 on layout l (61.48 mW). Both tables come from ``scripts/power_breakdown.py`` on
those runs' folders and final netlists; the six builders, clusterers, mappers and event buffers are summed.

By class, in mW:

=================================  =====  =====  ======
class                              1.1    1.2    change
=================================  =====  =====  ======
register internal                  39.05  16.73  -22.32
clock network                      17.96  18.20  +0.24
event buffers (6), port A          11.26  11.26  0.00
event buffers (6), port B          9.41   9.41   0.00
combinational                      3.82   4.07   +0.26
register output switching          1.17   1.17   0.00
event buffers (6), other pins      0.20   0.20   0.00
output memories (2), port A        0.17   0.17   0.00
output memories (2), port B        0.13   0.13   0.00
leakage                            0.08   0.08   0.00
output memories (2), other pins    0.05   0.05   0.00
total                              83.29  61.48  -21.81
=================================  =====  =====  ======

By unit, in mW (register counts are equal in both releases):

=======================================  =========  ==============  ==============  ==============
unit                                     registers  registers       clock network   total
                                                    1.1 / 1.2       1.1 / 1.2       1.1 / 1.2
=======================================  =========  ==============  ==============  ==============
u_buffer (6)                             120        0.61 / 0.65     0.37 / 0.35     21.86 / 21.88
u_search                                 3712       9.76 / 6.71     4.80 / 4.65     14.58 / 11.37
u_config                                 2567       10.63 / 0.12    2.92 / 2.28     13.56 / 2.41
u_builder (6)                            1656       7.58 / 4.00     1.04 / 1.16     8.63 / 5.17
u_close                                  1470       5.82 / 0.59     1.61 / 2.03     7.43 / 2.62
clock trunk and mux (shared)             0          --              6.44 / 6.98     6.44 / 6.98
logic cells (their names carry no unit)  0          --              --              3.84 / 4.10
u_output                                 497        1.94 / 1.95     0.45 / 0.45     2.74 / 2.75
u_clusterer (6)                          294        1.44 / 1.43     0.15 / 0.10     1.60 / 1.52
u_readout                                229        1.08 / 1.07     0.08 / 0.07     1.15 / 1.14
u_mapper (6)                             162        0.79 / 0.80     0.01 / 0.02     0.80 / 0.82
u_formatter                              80         0.34 / 0.35     --              0.34 / 0.35
u_apb                                    84         0.15 / 0.15     0.09 / 0.12     0.24 / 0.27
u_clock_mux, u_core_reset, spare cells   66         0.08 / 0.08     --              0.08 / 0.08
=======================================  =========  ==============  ==============  ==============

Each step against the plan of power-01, in mW saved:

=====  ====================================  ========  =====  =================================================
step   change                                estimate  saved  why it differs
=====  ====================================  ========  =====  =================================================
1      configuration unit                    10.5      11.15  more than planned: registers saved 10.51, and its
                                                              clock network fell by 0.64 where the estimate let
                                                              the gate copies add to it
2      close control                         4.8       4.81   as planned; its registers saved 5.23 and its clock
                                                              network grew by 0.42 (gate copies split to 60 um)
3      builders' hit counts                  3.5       3.46   0.04 less: registers saved 3.58, and the clock
                                                              network of the builders grew by 0.12 with 48 gates
                                                              and their copies
4      seed queues                           2.9       3.20   more than planned: registers saved 3.05, and the
                                                              clock network fell by 0.15
5      clock tree for the new gates          --        -0.54  less than planned: the shared trunk grew by 0.54,
                                                              because it now drives 2,424 more clock gate cells
                                                              and the sized cells of the latest registers
--     enable logic of the gates             --        -0.26  not in the plan: the combinational class grew by
                                                              the enables' decode
=====  ====================================  ========  =====  =================================================

Together 21.81 mW were saved against 21.7 estimated. The clock network as a whole did not shrink (17.96 to 18.20 mW):
its 3,079 clock gate cells (gates and their copies) draw 6.02 mW against 1.86 mW for 655 in 1.1, and the buffers and inverters of the tree 14.39
against 18.10 mW, because the leaves behind closed gates stand still. Cell totals by kind are from the two runs'
``power/instances.tsv``.

