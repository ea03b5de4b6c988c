Release 1.2.1 signed off from a fresh checkout: make signoff exits 0
====================================================================

Run signoff-12 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of commit c1073f0 with an empty
build folder, started at 19:56 and ended at 21:10 (4,431 s, 1 h 14 min). Against release 1.2 (2f89ff1), commit
c1073f0 changes the views' clock-slew axis (``VIEW_TABLE_SLEWS``), the model check, which can now read that axis,
and ``make signoff``, which now also runs ``make check-models-clock-slews`` (run views-03). No input of the layout
changed.

Sign-off
--------

The clone had no locked limits beside it, so the sign-off's ``lock`` check had nothing to compare and was not
applicable. The release run compares the lock. The other lines of the verdict follow.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  slack        54 of 54 items passed, 303 s
   PASS  power        5 of 5 items passed, 549 s
   PASS  lvs          11 of 11 items passed, 1046 s
   PASS  mutants      2 of 2 items passed, 1133 s
   PASS  drc          3 of 3 items passed, 3436 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsf_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every own check passed with signoff-11's figures (mode-switch 4.158 ns over 20 switches, scan-shift through 16 chains,
clock-tree 2.661 / 2.645 ns and 0.545 ns of skew, utilization 53.37%, unpadded path 48 cycles), as did the hand-off
SDC check (largest difference 0.000 ps) and the footprint check.

Timing models
-------------

Worst difference, model minus flat, in ps, over the six models (tolerance 5 ps, no arc out):

.. code-block:: text

   clock slew      setup    hold   c2q max  c2q min
   0 (check-models)  +0.8    +0.0    +0.0     -0.0
   0.125 ns          +0.8    -0.1    -0.1     -0.1
   0.25 ns           +1.5    -1.1    -0.7     -0.6
   0.5 ns            +0.9    -0.1    +0.0     +0.0

With release 1.2's axis the same layout read up to -5.6 ps at 0.3 ns and -9.7 ps at 0.6 ns (run views-03).

Results
-------

The layout and the six timing models equal those of the working build, where views-03's figures were made (md5). The
layout and its sign-off figures equal release 1.2's (signoff-11): ``runs/signoff.csv`` was written with the same
figures, so ``git status`` in the clone was clean after the run. The timing models differ from 1.2's only in the
output tables' clock-slew axis, with rows added at 0.15, 0.3 and 0.6 ns, and in the header comment that names the axis:
every row at the other slews is equal to 1.2's (a row-by-row comparison of the func_fast slow-corner model, 428
tables). DRC took 3,436 s with the extra rules; DRC's ``density`` was not
checked (its note).
