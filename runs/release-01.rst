Release 1.0 sign-off
====================

Run release-01 is ``signoff run signoff/tsf_slice.toml --release -j 8 --out build/signoff/release`` at commit 48ed8a0,
on the layout that signoff-07 built from a fresh checkout (the flow's inputs are unchanged between bf1773f and 48ed8a0,
and the rebuilt ``final.def`` and ``final.v`` are byte for byte the same). With ``--release`` an open item fails, and
the sign-off leaves out the kit's extra DRC rules on a design of over 10,000 cells; signoff-07 ran those and found
nothing. The run took 22 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 299 s
   PASS  gatesim      22 of 22 items passed, 677 s
   PASS  rtl          6 of 6 items passed, 802 s
   PASS  ir           2 of 2 items passed, 969 s
   PASS  mutants      2 of 2 items passed, 976 s
   PASS  lvs          11 of 11 items passed, 1261 s
   PASS  drc          3 of 3 items passed, 1293 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

From ``build/signoff/release/report.json``::

    {"verdict": "PASS", "release": true, "not_run": []}
    setup_slack_ns 0.828989, hold_slack_ns 0.060595, power_mw 83.29, ir_drop_pct 0.047,
    lines_percent 100, branches_percent 100, mutants_percent 100, control_mutants_percent 95,
    placed_cells 70130, drc_violations 0

The figures equal signoff-07's, and ``record`` found all 19 within 2% of ``runs/signoff.csv``. ``signoff/pending`` is
empty. The own checks on this layout (run checks-02, ``make checks`` at commit d46cfe0, which adds only run records)
all passed with the figures of signoff-07: assertions 11 of 11, shortest mode-switch phase 4.158 ns with 180 of 180
events at 72, no unknown control output after reset, 16 chains of 10,866 registers, insertion 2.513 and 2.498 ns with
0.480 ns of skew, utilization 53.23% (53.65% with the spares), and an unpadded path of 48 cycles.

Open at the release and not a check of the sign-off: ``make check-models`` fails by 0.4 ps on three scan output arcs
of the scan_shift model at the slow corner (run views-01).
