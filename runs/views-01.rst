Hand-off SDCs and timing models against the routed layout
=========================================================

Both checks ran on the routed layout of commit bf1773f with the sign-off's parasitics of each corner
(``make -j2 views check-handoff-sdc check-models``, the SPEF from a ``signoff run --only timing`` of the same layout).
Every figure is a laypnr timing of the routed database, one mode and corner a session.

Hand-off SDCs
-------------

Each hand-off SDC is written from the working one with the values resolved on the routed layout
(``flow/handoff_sdc.tcl``). The working SDC counts the port budgets from the tree's mean arrival, which the sign-off's
helper turns into a reference register; the hand-off file names that register with ``-reference_pin``. A fixed
latency in its place was tried on func_fast at the slow corner: input slacks still agreed, but output slacks lost up to
0.151 ns, because the timer credits the clock path that the launching and the reference register share (clock
reconvergence pessimism) only with a reference pin. The register differs between the corners (core_clk: a seed
register at 2.153 ns at the slow corner, a close-unit register at 0.950 ns at the fast corner), so each corner has a
file of its own.

``scripts/check_handoff_sdc.py`` times every data port with both SDCs and compares the worst setup and hold slack of
each port: 4,656 figures, 4,084 of them with a constrained path. None differs by more than 0.5 ps, the largest
difference is 0.000 ps. The worst per group, working and hand-off, in ns:

.. code-block:: text

   mode       corner                   setup in          setup out            hold in           hold out
                                working handoff    working handoff    working handoff    working handoff
   func_fast  slow_1p08V_125C     3.5567 3.5567      2.1065 2.1065      0.2034 0.2034      0.2675 0.2675
   func_fast  fast_1p32V_m40C     4.3074 4.3074      3.2519 3.2519      0.0798 0.0798      0.0981 0.0981
   func_slow  slow_1p08V_125C     5.9216 5.9216      4.1000 4.1000      0.2049 0.2049      0.2675 0.2675
   func_slow  fast_1p32V_m40C     6.6714 6.6714      5.2454 5.2454      0.0850 0.0850      0.0981 0.0981
   scan_shift slow_1p08V_125C     7.7875 7.7875    16.7389 16.7389      0.1342 0.1342      0.2678 0.2678
   scan_shift fast_1p32V_m40C     8.1170 8.1170    17.9687 17.9687      0.1260 0.1260      0.0981 0.0981

The check was seen to fail on the routed layout of signoff-06 with the hit streams' maximum input delay 1 ps larger in
the func_fast slow file (``tests/cases/handoff-sdc/hit_input_budget.sed``): 174 figures differed by 1.000 ps::

    make check-handoff-sdc HANDOFF_SDC_EDIT="func_fast slow_1p08V_125C tests/cases/handoff-sdc/hit_input_budget.sed"

It also refuses a hand-off file that sources a file, sets a variable or defines a procedure.

Timing models
-------------

``scripts/check_timing_models.py`` compares every port's setup and hold constraint and every output's early and late
clock-to-output in each model with the flat timing of the routed layout under the same SDC, drivers left out as in the
models. Setup and hold are read from the flat paths as data delay against capture latency plus the library's check,
clock-to-output at the SDC's load of 0.020 pF plus the pin's own capacitance, with the derates of 0.95 and 1.05. The
tolerance is 5 ps, a tenth of the 50 ps hold uncertainty: the setup and hold figures are the tables' exact entries,
and only clock-to-output is interpolated, between load points of 0.0025 and 0.039 pF.

.. code-block:: text

   Worst difference, model minus flat, in ps (tolerance 5 ps)

   mode and corner                            arcs  out    setup     hold  c2q max  c2q min
   tsf_slice_func_fast_slow_1p08V_125C        1336    0     +0.0     +0.0     +1.4     -2.7
   tsf_slice_func_fast_fast_1p32V_m40C        1336    0     +0.2     -0.0     +0.8     -1.1
   tsf_slice_func_slow_slow_1p08V_125C        1336    0     +0.0     +0.0     +1.4     -2.7
   tsf_slice_func_slow_fast_1p32V_m40C        1336    0     +0.2     -0.0     +0.8     -1.1
   tsf_slice_scan_shift_slow_1p08V_125C       1400    3     +0.0     +0.0     +5.4     -4.1
   tsf_slice_scan_shift_fast_1p32V_m40C       1400    0     +0.2     +0.0     +1.7     -1.6

   tsf_slice_scan_shift_slow_1p08V_125C     scan_out[4]        clock_to_output_max  scan_clk  fall   4.9007   4.8953     +5.4
   tsf_slice_scan_shift_slow_1p08V_125C     scan_out[0]        clock_to_output_max  scan_clk  fall   4.9380   4.9328     +5.3
   tsf_slice_scan_shift_slow_1p08V_125C     scan_out[14]       clock_to_output_max  scan_clk  fall   5.0145   5.0095     +5.0

**The check fails**: three late clock-to-output arcs of the scan outputs in scan_shift at the slow corner are 5.0 to
5.4 ps longer in the model than in flat timing. These are the longest output paths of the block (about 4.9 ns from
``scan_clk``), and the model's two-point load interpolation errs by about 0.1% of them. The model is pessimistic there,
against a scan clock period of 40 ns, so it is left as it is and the miss stays listed; the model writer has no
setting for its load points. On the routed layout of signoff-06 the largest difference was 3.4 ps.

The check was seen to fail on that layout with seg_valid's clock-to-output 20 ps longer in one model
(``tests/cases/timing-models/seg_valid_slower.sed``, differences of +9.8 and +6.9 ps)::

    make check-models MODEL_EDIT="func_fast slow_1p08V_125C tests/cases/timing-models/seg_valid_slower.sed"

``rst_n`` and ``presetn`` are listed apart and not compared, because the models leave out their bounds and keep a
plain setup arc. The scan inputs' bound of 40 ns in the functional modes is left out too; their plain setup figures are
compared like any other. The integration notes give the reset budgets that the chip's SDC must carry.
