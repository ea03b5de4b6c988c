Release 1.1 sign-off: the metal-only ECO under tsf_slice_eco
============================================================

Two runs of ``signoff run signoff/tsf_slice_eco.toml`` on the layout of run eco-metal-01 (commit ed7d93a's flow and
scripts; the ECO's database is unchanged since), from ``/work``'s checkout beside the locked limits:

1. ``--record --only`` every check but ``drc`` and ``lvs`` (``--out build/signoff/eco-record``, 1,121 s), because a
   release run compares with the record but may not write it; it wrote the 17 figures of ``tsf_slice_eco`` to
   ``runs/signoff.csv``.
2. ``--release`` (``--out build/signoff/eco-release``), every check, the kit's main DRC rules included.

Record run
----------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       9 of 9 items passed, 366 s
   PASS  slack        54 of 54 items passed, 409 s
   PASS  rtl          6 of 6 items passed, 563 s
   PASS  gatesim      22 of 22 items passed, 654 s
   PASS  clocks       24 of 24 items passed, 781 s
   PASS  mutants      2 of 2 items passed, 936 s
   PASS  ir           2 of 2 items passed, 1106 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL tsf_slice_eco (not signed off): 28 passed; not applicable: rebuilt, levels, faults, record; not run: drc, lvs

Figures against release 1.0.1 (signoff-08), from ``report.json``:

.. code-block:: text

   figure                          1.0.1          1.1
   setup slack, worst              +0.828989      +0.829007  ns (func_fast, slow corner)
   hold slack, worst               +0.060595      +0.060596  ns (fast corner)
   setup func_fast slow/typ/fast   0.829 2.893 3.290  0.829 2.893 3.290
   setup func_slow slow/typ/fast   4.181 4.886 5.283  4.180 4.886 5.283
   setup scan_shift slow/typ/fast  7.278 7.643 7.791  7.278 7.643 7.791
   hold  func_fast slow/typ/fast   0.234 0.130 0.061  0.234 0.130 0.061
   hold  func_slow slow/typ/fast   0.234 0.130 0.061  0.234 0.130 0.061
   hold  scan_shift slow/typ/fast  0.234 0.130 0.061  0.234 0.130 0.061
   clock skew / latency            0.368 / 3.189  0.368 / 3.188  ns
   power                           83.289         83.290     mW
   IR drop                         0.047          0.047      %
   wire length                     4,080,146      4,082,000  um (1,854 um added)
   cells placed                    70,130         70,130
   cells added, removed, resized, moved        0, 0, 0, 0
   nets rerouted                                43 (goal at most 49)
   synthesized cells               57,414         57,081     (the 1.1 RTL resynthesized, the equivalence reference)

The goals hold: the locked die area and the ECO's own five. ``frozen`` keeps ports, clock tree, placement, base
layers, pins, pin order and outline equal to ``build/flow/final.def`` of 1.0, and TopMetal1 and TopMetal2 untouched.
The clock targets still hold: the own clock-tree check gives 1.0's insertion (2.513 / 2.498 ns) and skew (0.480 ns).

Release run
-----------

``signoff run signoff/tsf_slice_eco.toml --release -j 8 --out build/signoff/eco-release`` at commit ddbe0ee (1,756 s):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  slack        54 of 54 items passed, 428 s
   PASS  frozen       9 of 9 items passed, 526 s
   PASS  gatesim      22 of 22 items passed, 867 s
   PASS  clocks       24 of 24 items passed, 989 s
   PASS  rtl          6 of 6 items passed, 1167 s
   PASS  mutants      2 of 2 items passed, 1179 s
   PASS  ir           2 of 2 items passed, 1310 s
   PASS  lvs          11 of 11 items passed, 1655 s
   PASS  drc          3 of 3 items passed, 1738 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsf_slice_eco: 31 passed; not applicable: rebuilt, levels, faults

``lock`` passes because the configuration includes the same locked limits as 1.0. ``record`` compares with the
figures of the record run. The kit's extra DRC rules on the 1.1 GDS are left out by a release run; a whole run of
the configuration, which includes them, was started after it (``--out build/signoff/eco-full``).

Whole run
---------

``signoff run signoff/tsf_slice_eco.toml -j 8 --out build/signoff/eco-full`` at commit efef57b's tree (same layout and
configuration), started after the release run, ran every check with the kit's extra DRC rules: ``drc`` passed 3 of 3
items in 6,674 s, and the run ended in ``SIGNOFF PASS tsf_slice_eco: 31 passed; not applicable: rebuilt, levels,
faults`` (6,697 s in all).
