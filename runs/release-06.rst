Release 2.0 sign-off: the release run
=====================================

``signoff run signoff/tsf_slice.toml --release -j 8 --out build/signoff/release`` at commit 7d21967, in a worktree
beside the locked limits, on the layout and views that run signoff-13 built from a fresh checkout of 71d5f13 (the
commit between them adds run record signoff-13, the recorded figures and the README picture). Started at 23:37 and
ended at 23:49 (695 s).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 15 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 151 s
   PASS  slack        54 of 54 items passed, 166 s
   PASS  clocks       24 of 24 items passed, 314 s
   PASS  power        5 of 5 items passed, 399 s
   PASS  lvs          11 of 11 items passed, 624 s
   PASS  ir           2 of 2 items passed, 632 s
   PASS  drc          3 of 3 items passed, 672 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 694 s
           note: survivor 1 (all), survivor 11 (all), survivor 23 (all), survivor 30 (all) ...
           note: survivor 104 (control), survivor 105 (control) ...
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock passes, so the project's copy of the limits equals the locked one. ``goals`` holds the die area (3,520,038
um2) to the 2.0 goal of at most 3,600,000 um2 and to the locked 4,375,300 um2, and the power (61.317 mW) to at most
70.0 mW. ``record`` finds every figure of this layout equal to those that run signoff-13 wrote to ``runs/signoff.csv``.
The release counts the design's own bench alone for mutants, so its survivors include 30 and 104 that the extra bench
catches; 1, 23 and 11 are decided on their units in run mutants-01. DRC with the kit's extra rules ran in signoff-13,
which the release run leaves out for a block of this size. Release 2.0 is tagged v2.0 at 7d21967.
