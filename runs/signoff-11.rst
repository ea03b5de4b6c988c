Release 1.2 signed off from a fresh checkout: make signoff exits 0
==================================================================

Run signoff-11 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of commit 2dae1a4 with an empty
build folder, started at 17:20 and ended at 18:57 (5,779 s, 1 h 36 min). Commit 2dae1a4 holds layout l of run
power-02: the gated RTL with design review P13's fix, and the flow of f98b7e2.

In one make it built the layout from synthesis to GDS (7 min), proved the routed netlist equal to the placed one
(``make equivalence-route-place``), ran the whole sign-off of ``signoff/tsf_slice.toml`` (``--out
build/signoff/full``), then every own check on the routed layout, wrote the views, ran both view checks on them and
compared the footprint with release 1.1's, and exited 0.

Sign-off
--------

The clone had no locked limits beside it, so the sign-off's ``lock`` check had nothing to compare and was not
applicable. The release run compares the lock. The other lines of the verdict follow.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 207 s
           note: branches: 99.7% by the design's own bench alone, which is what binds at a release
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  slack        54 of 54 items passed, 374 s
   PASS  clocks       24 of 24 items passed, 740 s
   PASS  power        5 of 5 items passed, 790 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 1152 s
   PASS  mutants      2 of 2 items passed, 1180 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  lvs          11 of 11 items passed, 1242 s
   PASS  drc          3 of 3 items passed, 4557 s
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsf_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Own checks and view checks
--------------------------

.. code-block:: text

   assertions: PASS 11 of 11 runs pass, 0 assertions fired (RTL)
   register-trace: PASS 11 runs, 7220 signals and 57664267 value changes compared, 11 of 11 runs pass
   mode-switch: PASS shortest core_clk phase 4.158 ns (at least 4.158) over 20 switches, 180 of 180 events at 72
   reset-x: PASS control outputs after reset: RTL 0 unknown of 422 core and 176 APB samples; final.v 0 unknown
   scan-shift: PASS chain lengths 719 720 719 719 719 719 79 719 719 720 719 719 719 719 719 719 (10866 registers)
   clock-tree: PASS func_fast insertion 2.661 ns skew 0.545 ns, func_slow insertion 2.645 ns skew 0.545 ns
   utilization: PASS 53.37% (within 51.5% to 54.0%); 53.78% with 17690 um2 of spare cells
   unpadded-path: PASS longest 48 cycles (at most 63), shortest 40, over 300 events of tests/cases/workload.vec
   handoff-sdc: PASS 4656 worst port-path slacks in 6 modes and corners, largest difference 0.000 ps
   check-models: PASS, worst difference per model and arc kind at most 0.8 ps (setup), clock-to-output 0.0 ps
   footprint: PASS SIZE, 394 PIN sections in order and 8 memory places equal the reference's

Figures
-------

From the run's ``report.json``, against release 1.1 (runs signoff-10 and release-03):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - power, fast workload (goal at most 70.0)
     - 83.29 mW
     - 61.48 mW
   * - worst setup slack (func_fast, slow corner)
     - +0.829 ns
     - +0.648 ns
   * - worst hold slack (fast corner)
     - +0.061 ns
     - +0.064 ns
   * - insertion func_fast / func_slow, skew (``make clock-tree``)
     - 2.513 / 2.498 ns, 0.480 ns
     - 2.661 / 2.645 ns, 0.545 ns
   * - IR drop, VDD / VSS
     - 0.047%
     - 0.047% / 0.053%
   * - cells synthesized (sign-off ``size``'s count)
     - 57,081
     - 57,653
   * - cells routed without fill, macros aside
     - 70,130
     - 73,412
   * - cell area
     - 1,236,620 um2
     - 1,305,063 um2
   * - spare cells
     - 1,550, 17,690 um2
     - 1,550, 17,690 um2 (1.36% of the cell area)
   * - timed endpoints
     - 67,450
     - 72,298
   * - routed wire
     - 4,082,000 um
     - 4,473,822 um
   * - mutants caught, all / control (with the extra bench)
     - 30 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - lines / branches covered
     - 100% / 100%
     - 100% / 99.7%

The uncovered branch is the ``else`` of the tail test at ``rtl/tsf_seed_queue.sv:126``, inside a seed entry's gated
block: a write to another entry. In that cycle the entry's gate is closed, so the block never runs that branch while
``scan_en`` is low; the branch, and mutant 11 on the same test, are left by the gate, and the coverage bar (90%) holds.
Surviving mutants 1, 23 and 11 are run power-02's; 105 is 1.1's mapper mutant 103 under its new number.

The layout, the views and the results equal those of the working build where layout l was made: the synthesized
netlist, the routed DEF and netlist, the layout picture and the six timing models are byte for byte equal (md5). The
run wrote the new ``tsf_slice`` figures to ``runs/signoff.csv`` (power, slacks, synthesized cells, cell area, timed
endpoints, wire length); the ``tsf_slice_eco`` rows of release 1.1 stay as they were.

As in signoff-10, the clone had no locked limits beside it, so ``lock`` had nothing to compare; the release run
(release-04) compares them. DRC took 4,557 s with the extra rules, most of the run; DRC's ``density`` was not checked
(its note).
