Release 1.0.1 sign-off
======================

Run release-02 is ``signoff run signoff/tsf_slice.toml --release -j 8 --out build/signoff/release`` at commit
c414420, in a worktree of that commit beside the locked limits, on the layout that signoff-08 built from a fresh
checkout of the same commit. With ``--release`` an open item fails, and the sign-off leaves out the kit's extra DRC
rules on a design of over 10,000 cells; signoff-08 ran those and found nothing. The run took 31 minutes, sharing the
machine with other work.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 487 s
   PASS  clocks       24 of 24 items passed, 985 s
   PASS  gatesim      22 of 22 items passed, 1028 s
   PASS  rtl          6 of 6 items passed, 1137 s
   PASS  ir           2 of 2 items passed, 1348 s
   PASS  mutants      2 of 2 items passed, 1408 s
   PASS  lvs          11 of 11 items passed, 1774 s
   PASS  drc          3 of 3 items passed, 1829 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json``: verdict PASS, release true, nothing left out. The figures are those of signoff-08 and of
``runs/signoff.csv``.
