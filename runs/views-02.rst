Timing models with output tables timed on the routed layout
===========================================================

Release 1.0.1. The layout is that of release 1.0 (commit 48ed8a0), unchanged; only the way the Liberty models are
written changed (commits bedd9ca and c414420). Every figure below is a laypnr timing of the routed database with the
parasitics of the release sign-off (``build/signoff/release/parasitics``), one mode and corner a session.

Cause
-----

The model check of views-01 failed on three late clock-to-output arcs of ``scan_out`` in scan_shift at the slow corner,
by 0.0 to 0.4 ps over its 5 ps tolerance. The layout tool's model writer indexes each output's delay table by a few
loads taken from the driving cell's own table, for ``scan_out[15]`` 0.0052, 0.0234, 0.18 and 0.3 pF (pin capacitance
included), and has no setting for them. At the constraints' 0.020 pF outside the block (0.025 pF in the table's terms)
the delay is interpolated between the first two points, while the true delay curves between them: at 0, 0.020 and
0.040 pF ``scan_out[15]`` takes 4.601, 4.717 and 4.811 ns, steps of 116 and 95 ps. The interpolation overstates it by
up to 5.4 ps.

Choice
------

Two fixes were open: index the writer's tables round the chip's load, or time each output at a set of load points on
the routed layout and write those figures into the tables. The writer takes no load points, so the first would have
meant scaling its numbers, which are themselves an estimate. The second was taken: every figure in an output table is
then a timing of the routed layout, the points can be set as close round the expected load as needed, and the tables
stay right away from 0.020 pF as well.

- ``flow/output_tables.tcl`` times every output at 6 clock slews (0 to 0.8 ns at the clock ports) by 11 loads (0 to
  0.1 pF, closest between 0 and 0.030 pF), with the derates unset, because the chip derates the model's arcs as it does
  any cell's. The longest and shortest time of each arc and launching edge, and the output's slew, are written out.
- ``scripts/output_tables.py`` puts those figures in place of the writer's delay and slew tables of every output arc,
  sets each output's ``max_capacitance`` to its largest load, and leaves every other line of the model alone. It stops
  on an arc without figures, figures without an arc, or a grid with a hole (tried: one row taken out of the figures,
  and ``seg_valid``'s rows taken out).
- The grid is in ``flow/settings.mk`` (``VIEW_TABLE_SLEWS``, ``VIEW_TABLE_LOADS``). Each model takes about 35 s more.

The writer's models (``build/views-work/*.raw.lib``) are byte for byte those of views-01's fresh checkout (compared with
``cmp``), so the inputs' setup and hold tables are unchanged.

Results
-------

``make check-models``, worst difference of model minus flat timing per model and arc kind, in ps (tolerance 5 ps, load
0.020 pF):

.. code-block:: text

   mode and corner                            arcs  out    setup     hold  c2q max  c2q min
   before (views-01 models)
   tsf_slice_func_fast_slow_1p08V_125C        1336    0     +0.0     +0.0     +1.4     -2.7
   tsf_slice_func_fast_fast_1p32V_m40C        1336    0     +0.2     -0.0     +0.8     -1.1
   tsf_slice_func_slow_slow_1p08V_125C        1336    0     +0.0     +0.0     +1.4     -2.7
   tsf_slice_func_slow_fast_1p32V_m40C        1336    0     +0.2     -0.0     +0.8     -1.1
   tsf_slice_scan_shift_slow_1p08V_125C       1400    3     +0.0     +0.0     +5.4     -4.1
   tsf_slice_scan_shift_fast_1p32V_m40C       1400    0     +0.2     +0.0     +1.7     -1.6
   after
   tsf_slice_func_fast_slow_1p08V_125C        1336    0     +0.0     +0.0     +0.0     -0.0
   tsf_slice_func_fast_fast_1p32V_m40C        1336    0     +0.2     -0.0     -0.0     +0.0
   tsf_slice_func_slow_slow_1p08V_125C        1336    0     +0.0     +0.0     +0.0     +0.0
   tsf_slice_func_slow_fast_1p32V_m40C        1336    0     +0.2     -0.0     -0.0     -0.0
   tsf_slice_scan_shift_slow_1p08V_125C       1400    0     +0.0     +0.0     +0.0     -0.0
   tsf_slice_scan_shift_fast_1p32V_m40C       1400    0     +0.2     +0.0     +0.0     -0.0
   PASS

Setup and hold do not move. At 0.020 pF the output tables hold the flat figure itself, so the clock-to-output
difference is rounding. To judge the tables between their points, the flat timing and the models were read at three
other loads (``make check-models MODEL_CHECK_LOAD=L MODEL_CHECK_DIR=...``); all passed:

.. code-block:: text

   load      c2q max worst   c2q min worst   (ps, over the six models)
   0.0125         -0.6            -0.5
   0.035          -0.7            -0.6
   0.060          +0.4            +0.4

The clock-slew axis was not checked between its points; the check times the clock ports with a slew of 0.

The bad input still fails: ``tests/cases/timing-models/seg_valid_slower.sed`` now adds 20 ps to ``seg_valid``'s rising
delay at 0.020 pF in the tables' new layout, and the check fails with +21.0 ps (max) and +19.0 ps (min) on func_fast at
the slow corner::

    make check-models MODEL_EDIT="func_fast slow_1p08V_125C tests/cases/timing-models/seg_valid_slower.sed"

The integration notes' clock-to-output figures were read again from the new models. The ``err_*`` outputs had been
left out of the earlier row: they take 3.18 to 3.77 ns at the slow corner (``seg_*`` 2.59 to 3.28 ns).

Views from a fresh checkout
---------------------------

After signoff-08, ``make views`` ran in the same fresh clone of commit c414420 (679 s: the sign-off's extraction of
the parasitics, then the LEF, the twelve models and SDCs). Against the views that ``make views`` built from a fresh
checkout of 1.0 (commit 4621a72, run views-01):

- ``tsf_slice.lef``, ``final.def`` and ``final.v``: byte for byte equal (sha256).
- ``final.gds``: the same layout (klayout's ``LayoutDiff`` finds no difference in 348 cells); the files differ only in
  the time stamps that the GDS header carries.
- ``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``: equal but for the ``*DATE`` line.
- The writer's models (``build/views-work/*.raw.lib``) equal 1.0's models byte for byte, and the six new models equal
  those that passed the model check above.
