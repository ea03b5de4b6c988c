Release 1.0.1 sign-off from a fresh checkout: make signoff exits 0
=================================================================

Run signoff-08 is ``make signoff SIGNOFF_FLAGS=--record`` (``THREADS=8``) in a fresh clone of commit c414420 with an
empty build folder, started at 01:24 and ended at 03:36 (7,879 s). Its layout is that of release 1.0: no input of the
layout flow has changed since commit 48ed8a0. What changed is the hand-off views' timing models (run views-02).

It built the layout to GDS, proved the routed netlist equal to the placed one (``make equivalence-route-place``), ran
the whole sign-off (``signoff run signoff/tsf_slice.toml --record -j 8 --out build/signoff/full``), then the own
checks and both view checks, and exited 0.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 474 s
   PASS  gatesim      22 of 22 items passed, 892 s
   PASS  power        5 of 5 items passed, 918 s
   PASS  rtl          6 of 6 items passed, 1018 s
   PASS  mutants      2 of 2 items passed, 1195 s
           note: survivor 103 (control): rtl/tsf_mapper.sv:33: u_clusterer_x1.cluster_valid stuck at 1 ...
   PASS  ir           2 of 2 items passed, 1296 s
   PASS  lvs          11 of 11 items passed, 1678 s
   PASS  drc          3 of 3 items passed, 6490 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsf_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   assertions: PASS 11 of 11 runs pass, 0 assertions fired (RTL)
   mode-switch: PASS shortest core_clk phase 4.158 ns (at least 4.158) over 20 switches, 180 of 180 events at 72
   reset-x: PASS control outputs after reset: RTL 0 unknown of 422 core and 176 APB samples; final.v 0 unknown
   scan-shift: PASS chain lengths 719 720 719 719 719 719 719 79 719 720 719 719 719 719 719 719 (10866 registers)
   clock-tree: PASS func_fast insertion 2.513 ns skew 0.480 ns, func_slow insertion 2.498 ns skew 0.480 ns
   utilization: PASS 53.23% (within 51.5% to 54.0%); 53.65% with 17690 um2 of spare cells
   unpadded-path: PASS longest 48 cycles (at most 63), shortest 40, over 300 events of tests/cases/workload.vec
   handoff-sdc: PASS 4656 worst port-path slacks in 6 modes and corners, largest difference 0.000 ps
   check-models: PASS, worst difference per model and arc kind at most 0.2 ps (setup), clock-to-output 0.0 ps

The figures written to ``runs/signoff.csv`` are those of signoff-07 to the last digit, so the file did not change.
From ``report.json``: setup slack +0.829 ns (func_fast, slow corner), hold slack +0.061 ns (fast corner), power
83.29 mW, IR drop 0.047%, 57,414 cells synthesized and 70,130 placed, die 4,375,293 um2, no router or DRC violation.

As in signoff-07, the clone had no locked limits beside it, so ``lock`` had nothing to compare; it passed in run
release-02 at the same commit, and ``goals`` (with the locked die area) passed here. DRC with the extra rules took
6,490 s this time against 4,878 s in signoff-07, with a second run's checks and the 1.1 work sharing the machine.
