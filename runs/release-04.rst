Release 1.2 sign-off: the release run
=====================================

``signoff run signoff/tsf_slice.toml --release -j 8 --out build/signoff/release`` at commit 2f89ff1, in a worktree
beside the locked limits, on the layout that run signoff-11 built from a fresh checkout of 2dae1a4 (the commits
between change only records and documents). Started at 19:06 and ended at 19:28 (1,277 s).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  slack        54 of 54 items passed, 283 s
   PASS  power        5 of 5 items passed, 592 s
   PASS  clocks       24 of 24 items passed, 659 s
   PASS  ir           2 of 2 items passed, 1006 s
   PASS  drc          3 of 3 items passed, 1141 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1220 s
   PASS  lvs          11 of 11 items passed, 1269 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

- ``lock``: 0 of 14 locked files missing or changed (the 1.1 bench and vectors among them), no pending row off the
  locked list, and the locked limits included.
- ``record``: all 17 figures equal those that signoff-11 recorded (power 61.479 mW, setup +0.64763 ns, hold
  +0.063783 ns, 57,653 synthesized cells).
- ``goals``: the locked die area, the bench's 24 cycles per event and 72 cycles of latency, and ``power_mw`` at 61.479
  against at most 70.0.
- ``mutants`` by the locked bench alone, as a release counts them: 26 of 30 (86.7%, at least 85%) and 18 of 20 (90%,
  at least 70%). Survivors 30 and 104, which the extra testbench catches in signoff-11, survive here because a
  release runs only the design's own bench; 1, 23, 11 and 105 survive in both (run power-02 and signoff-11).
- ``coverage``: lines 100%, branches 353 of 354 (99.7%); the ``else`` at ``rtl/tsf_seed_queue.sv:126`` is the one
  left (signoff-11).

A release run leaves the kit's extra DRC rules out at this size. They ran in signoff-11 on the same GDS and passed
(``drc`` 3 of 3 items in 4,557 s).
