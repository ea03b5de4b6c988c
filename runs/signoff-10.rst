Releases 1.0.1 and 1.1 signed off from a fresh checkout: make signoff exits 0
=============================================================================

Run signoff-10 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of commit 7cb2506 with an empty
build folder, started at 06:47 and ended at 10:55 (14,869 s, 4 h 8 min). No input of either layout has changed since
release 1.1 (commit ddbe0ee); the commits after it hold run records and documents only.

In one make it:

1. built release 1.0.1 to GDS, proved the routed netlist equal to the placed one (``make equivalence-route-place``),
   ran the whole sign-off of ``signoff/tsf_slice.toml`` (``--out build/signoff/full``), then the own checks on the
   routed layout and both view checks on the 1.0 views;
2. then ``make signoff-eco``: applied ``eco/*.patch`` to a copy of the sources, synthesized the patched RTL, planned
   and ran the metal-only ECO on the routed 1.0 database, ran the whole sign-off of ``signoff/tsf_slice_eco.toml``
   (``--out build/signoff/eco-full``), the own checks on the ECO layout and on the 1.1 RTL and bench, and made and
   checked the 1.1 views;

and exited 0.

Release 1.0.1 (``tsf_slice``)
-----------------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 258 s
   PASS  slack        54 of 54 items passed, 477 s
   PASS  gatesim      22 of 22 items passed, 687 s
   PASS  rtl          6 of 6 items passed, 1010 s
   PASS  lvs          11 of 11 items passed, 1788 s
   PASS  drc          3 of 3 items passed, 6602 s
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

Release 1.1 (``tsf_slice_eco``)
-------------------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 363 s
   PASS  slack        54 of 54 items passed, 489 s
   PASS  frozen       9 of 9 items passed, 582 s
   PASS  gatesim      22 of 22 items passed, 901 s
   PASS  mutants      2 of 2 items passed, 1229 s
           note: survivor 103 (control): .../eco/src/rtl/tsf_mapper.sv:33: u_clusterer_x1.cluster_valid stuck at 1 ...
   PASS  lvs          11 of 11 items passed, 1813 s
   PASS  drc          3 of 3 items passed, 6337 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=57081 ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=43
   SIGNOFF PASS tsf_slice_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

   mode-switch: PASS shortest core_clk phase 4.158 ns (at least 4.158) over 20 switches, 180 of 180 events at 72
   reset-x: PASS control outputs after reset: RTL 0 unknown of 422 core and 176 APB samples; eco final.v 0 unknown
   scan-shift: PASS chain lengths 719 720 719 719 719 719 719 79 719 720 719 719 719 719 719 719 (10866 registers)
   clock-tree: PASS func_fast insertion 2.513 ns skew 0.480 ns, func_slow insertion 2.498 ns skew 0.480 ns
   utilization: PASS 53.23% (within 51.5% to 54.0%); 53.65% with 17690 um2 of spare cells
   assertions: PASS 11 of 11 runs pass, 0 assertions fired (RTL)
   unpadded-path: PASS longest 48 cycles (at most 63), shortest 40, over 300 events of tests/cases/workload.vec
   the 1.1 LEF equals 1.0's
   check-models: PASS, worst difference per model and arc kind at most 0.2 ps (setup), clock-to-output 0.0 ps
   handoff-sdc: PASS 4656 worst port-path slacks in 6 modes and corners, largest difference 0.000 ps

Figures
-------

From the two runs' ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0.1
     - 1.1
   * - worst setup slack (func_fast, slow corner)
     - +0.829 ns
     - +0.829 ns
   * - worst hold slack (fast corner)
     - +0.061 ns
     - +0.061 ns
   * - power
     - 83.29 mW
     - 83.29 mW
   * - IR drop
     - 0.047%
     - 0.047%
   * - cells synthesized / placed
     - 57,414 / 70,130
     - 57,081 / 70,130
   * - routed wire
     - 4,080,146 um
     - 4,082,000 um
   * - cells added, removed, moved, resized; nets rerouted
     - --
     - 0, 0, 0, 0; 43

``runs/signoff.csv`` did not change: both configurations recorded their figures to the last digit as committed
(``tsf_slice`` from signoff-07, ``tsf_slice_eco`` from release-03), so ``git status`` in the clone was clean after the
run.

The results equal those of the working build, where releases 1.0.1 and 1.1 were made: the synthesized netlists, the
routed DEFs and netlists of 1.0 and of the ECO, and the twelve timing models are byte for byte equal (md5, cmp). The
two GDS files hold the same records once the library's and structures' dates are left out (a record-by-record
sha256 that skips the dates of BGNLIB and BGNSTR; the 1.0 and 1.1 files give different sums).

As in signoff-08, the clone had no locked limits beside it, so ``lock`` had nothing to compare in either
configuration; it passed in the release runs release-02 (1.0.1) and release-03 (1.1). ``goals`` passed in both
here, with the locked die area. DRC took 6,602 s for 1.0.1 and 6,337 s for 1.1 with the extra rules, which is most of
the run; DRC's ``density`` was not checked (its note).
