Release 2.1 signed off from a fresh checkout
============================================

Run signoff-15 is release 2.1's layout, built and signed off in a fresh clone with an empty build folder. The clone
was made at commit 8fb5a0e, which holds the closed-slot mend of rule 3 on top of the five mends of run signoff-14, and
``make gds THREADS=8`` built the layout from synthesis to GDS (15:42 to 15:47). The clone was then moved to commit
4621fe9, which adds the extra bench's run ``late_closed`` and documents and changes no input of a layout stage, and
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` found every stage up to date by content. It proved the routed
netlist equal to the placed one, ran the whole sign-off (``--out build/signoff/full``), every own check on the routed
layout, wrote the views, ran both view checks on them and the footprint check, and exited 0 after 3,145 s. Both makes
together took 58 min.

The flow's post-route ECO stage found a hold miss of 0.012 ns at the fast corner in func_fast and func_slow and
repaired it with 7 new and 4 resized cells on 20 rerouted nets, with no router or antenna violation left.

Sign-off
--------

The clone had no locked limits beside it, so ``lock`` had nothing to compare. The release run compares the lock.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  slack        54 of 54 items passed, 209 s
   PASS  coverage     3 of 3 items passed, 227 s
           note: branches: 99.7% by the design's own bench alone, which is what binds at a release
   PASS  clocks       24 of 24 items passed, 385 s
   PASS  power        5 of 5 items passed, 446 s
   PASS  routing      6 of 6 items passed, 482 s
   PASS  gatesim      22 of 22 items passed, 531 s
   PASS  lvs          11 of 11 items passed, 652 s
   PASS  ir           2 of 2 items passed, 654 s
   PASS  mutants      2 of 2 items passed, 754 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 75.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2500 s
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tsf_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

With the extra bench the mutants check caught 27 of 30 over all modules and 18 of 20 in control logic. The survivors
are 1, 11 and 23 (decided on their units in run mutants-01), and 105 and 108 in control logic (README, open items).

Own checks and view checks
--------------------------

.. code-block:: text

   assertions: PASS 11 of 11 runs pass, 0 assertions fired (RTL)
   register-trace: PASS 11 runs, 7243 signals and 57751452 value changes compared, 11 of 11 runs pass
   mode-switch: PASS shortest core_clk phase 4.158 ns (at least 4.158) over 20 switches, first event after the window
                at C + 72 in 20 of 20, 288 events judged (...), 295 words lost in the clock stops (19 trailers), 0 errors
   reset-x: PASS control outputs after reset: RTL 0 unknown of 422 core and 176 APB samples; final.v 0 unknown
   scan-shift: PASS chain lengths 721 721 722 722 722 722 79 722 722 722 722 722 722 722 722 722 (10907 registers)
   clock-tree: PASS func_fast insertion 2.554 ns skew 0.534 ns, func_slow insertion 2.566 ns skew 0.534 ns (...);
               0 of 2957 clock gates without a load (none allowed)
   utilization: PASS 66.72% (within 64.5% to 67.5%); 67.24% with 17690 um2 of spare cells
   unpadded-path: PASS longest 48 cycles (at most 63), shortest 40, over 300 events of tests/cases/workload.vec
   handoff-sdc: PASS 4656 worst port-path slacks in 6 modes and corners, largest difference 0.000 ps
   footprint: PASS SIZE, 394 PIN sections in order and 8 memory places equal the reference's (...); signal pins along
              each edge in tsf_slice_1p1.footprint's order and layers (201 west, 73 east, 83 north, 35 south)

The model check passed at clock slews of 0, 0.125, 0.25 and 0.5 ns, with a worst difference of 0.7 ps (scan_shift,
slow corner, 0.25 ns). The mode-switch run has a record of its own, mode-switch-01.

Release 2.0 against release 2.1
-------------------------------

Each 2.0 figure is from run signoff-13.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - worst setup / hold slack, all modes and corners
     - +0.499 / +0.029 ns
     - +0.865 / +0.048 ns
   * - insertion func_fast / func_slow, skew (``make clock-tree``)
     - 2.592 / 2.592 ns, 0.545 ns
     - 2.554 / 2.566 ns, 0.534 ns
   * - ``pclk`` mean arrival at the APB port registers, slow corner (sign-off ``clocks``)
     - 0.930 ns
     - 1.173 ns
   * - static IR drop (sign-off ``ir``)
     - 0.080%
     - 0.049%
   * - power, fast workload (sign-off ``power``)
     - 61.32 mW
     - 61.11 mW
   * - cells synthesized (sign-off ``synth_cells``)
     - 57,653
     - 57,743
   * - cells routed without fill, of them clock gates
     - 73,070, 2,994
     - 73,567, 2,957
   * - cell area (sign-off ``cell_area_um2``), spare cells in it
     - 1,300,451 um2, 17,690 um2
     - 1,305,278 um2, 17,690 um2
   * - routed wire (sign-off ``wire_length_um``)
     - 4,409,737 um
     - 4,370,948 um
   * - utilization, placed, spares aside (``make utilization``)
     - 66.62%
     - 66.72%
   * - scan chains
     - 16 of 79 to 720 registers (10,866)
     - 16 of 79 to 722 registers (10,907)

The worst setup path is now ``u_search/u_loop/bank`` into ``u_close/closed_count[3]`` (+0.865 ns, func_fast, slow
corner), and the worst hold path is still the pin ``scan_in[10]``, now into the scan input of
``u_builder_x3/write_data[13]`` (+0.048 ns, func_slow, fast corner). The footprint is 2.0's, so the die area, pins and
memory places are unchanged.

Not run here: DRC's density rules (the block has no metal fill), and the release run, which is release-08.
