Release 1.2.1 sign-off: the release run
=======================================

``signoff run signoff/tsf_slice.toml --release -j 8 --out build/signoff/release`` at commit 079bb5d, in a worktree
beside the locked limits, on the layout and views that run signoff-12 built from a fresh checkout of c1073f0 (the
commit between them adds run record views-03 only). Started at 21:16 and ended at 21:30 (862 s).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 181 s
   PASS  slack        54 of 54 items passed, 202 s
   PASS  power        5 of 5 items passed, 418 s
   PASS  clocks       24 of 24 items passed, 427 s
   PASS  ir           2 of 2 items passed, 733 s
   PASS  lvs          11 of 11 items passed, 793 s
   PASS  drc          3 of 3 items passed, 821 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 855 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The results are release-04's: the layout is 1.2's, ``record`` finds the 17 figures that signoff-11 and signoff-12
recorded, the ``power_mw`` goal reads 61.479 mW, and mutants are 26 of 30 and 18 of 20 by the locked bench. The kit's
extra DRC rules ran in signoff-12 on the same GDS and passed (3,436 s). The sign-off does not read the timing models;
they were checked by ``make check-models`` and ``make check-models-clock-slews`` in signoff-12.
