Release 2.1 sign-off: the release run
=====================================

``signoff run signoff/tsf_slice.toml --release -j 8 --out build/signoff/release`` at commit e1fe56b, in a worktree
beside the locked limits, on the layout and views that run signoff-15 built (the commits after 4621fe9 change
documents, run records and the recorded figures, and no input of the layout). Started at 16:48 and ended at 17:03
(871 s).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  slack        54 of 54 items passed, 229 s
   PASS  power        5 of 5 items passed, 491 s
   PASS  clocks       24 of 24 items passed, 551 s
   PASS  ir           2 of 2 items passed, 703 s
   PASS  drc          3 of 3 items passed, 788 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 833 s
   PASS  mutants      2 of 2 items passed, 865 s
           note: survivor 1 (all), survivor 11 (all), survivor 23 (all), survivor 30 (all) ...
           note: survivor 96, 98, 105, 106 and 108 (control) ...
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock passes, so the project's copy of the limits equals the locked one. ``goals`` holds the die area (3,520,038
um2) to the 2.0 goal and the locked one, and the power (61.11 mW) to at most 70.0 mW. ``record`` finds every figure of
this layout equal to those that run signoff-15 wrote to ``runs/signoff.csv``. The release counts the design's own
bench alone for mutants, so its survivors include 30, 96, 98 and 106, which the extra bench catches. 1, 23 and 11 are
decided on their units in run mutants-01, and 105 and 108 are open items of the README. DRC with the kit's extra rules
ran in signoff-15. Release 2.1 is tagged v2.1 at e1fe56b.
