Timing models along the clock-slew axis
=======================================

Since release 1.0.1 the views' output tables hold clock-to-output figures timed on the routed layout at clock slews
of 0, 0.05, 0.1, 0.2, 0.4 and 0.8 ns, and the model check read them only at a clock slew of 0 (an open item in the
README). This run checks the models between those points, on release 1.2's views.

What was run
------------

- Commit e419fa7 lets the port timing put a slew on the clock ports and the model check read the tables' clock-slew
  axis at the same value; 7e42036 gives it ``MODEL_CHECK_CLOCK_SLEW``.
- On the working build, whose layout and six timing models are byte for byte those of run signoff-11 (release 1.2),
  with the parasitics of its sign-off run: ``make check-models MODEL_CHECK_CLOCK_SLEW=S MODEL_CHECK_DIR=...`` at
  S = 0, 0.15, 0.3 and 0.6 ns.

Worst difference, model minus flat, in ps (tolerance 5 ps):

.. code-block:: text

   clock slew  mode and corner                  setup   hold   c2q max  c2q min  arcs out
   0           every mode and corner            +0.8    +0.0    +0.0     -0.0       0
   0.15 ns     func_fast slow                   +0.1    -0.1    -1.4     -1.2       0
               scan_shift slow                  +0.1    -0.2    -1.5     -1.3       0
   0.3 ns      func_fast slow                   +0.4    -0.4    -4.8     -4.3       0
               func_fast fast                   +1.1    -0.3    -2.8     -2.5       0
               scan_shift slow                  +0.4    -0.5    -5.6     -5.0     492  FAIL
   0.6 ns      func_fast slow                   +0.1    -0.1    -8.2     -7.4     428  FAIL
               func_fast fast                   +0.9    -0.1    -3.5     -3.2       0
               scan_shift slow                  +0.1    -0.1    -9.7     -8.7     492  FAIL

(func_slow reads as func_fast.) Setup and hold, whose tables the layout tool's model writer makes on its own axis of
nine clock slews, stay within 1.1 ps. The clock-to-output tables read early between their points, and by the same
amount at every output of a mode and corner: the difference lies on the clock's path from the port, whose first
cells' delay bends with the slew between 0.2 and 0.4 ns and between 0.4 and 0.8 ns, where the tables interpolate on
a straight line. A chip that drives the slice's clock pins with edges slower than 0.2 ns would read its outputs up to
9.7 ps early with release 1.2's views.

The check fails on bad inputs as it should. ``tests/cases/timing-models/seg_valid_slow_clock.sed`` makes
``seg_valid`` 20 ps slower at a clock slew of 0.4 ns only: the check passes at a slew of 0, where the edit is not
read, and fails at 0.3 ns with +6.4 ps on ``seg_valid``. The load's bad input, ``seg_valid_slower.sed``, still fails
at a slew of 0 (+21.0 ps). Flat figures timed at one slew and read at another stop the check ("timed at a clock
slew of 0.3 ns, read at 0.0").

A closer axis
-------------

A trial on the same layout, in a folder of its own, wrote the six models with clock slews of 0, 0.05, 0.1, 0.15,
0.2, 0.3, 0.4, 0.6 and 0.8 ns (3.5 minutes on 8 threads) and checked them:

.. code-block:: text

   clock slew  worst c2q max / min, ps   worst setup / hold, ps   arcs out
   0           +0.0 / -0.0               +0.8 / +0.0              0
   0.25 ns     -0.7 / -0.6               +1.5 / -1.1              0
   0.3 ns      +0.0 / -0.0 (a point)     +1.1 / -0.5              0
   0.5 ns      +0.0 / +0.0               +0.9 / -0.2              0
   0.6 ns      +0.0 / +0.0 (a point)     +0.9 / -0.2              0

Commit c1073f0 takes that axis into ``flow/settings.mk`` and adds ``make check-models-clock-slews`` (the check at
0.125, 0.25 and 0.5 ns, between the points) to ``make signoff``. The layout does not change; the views that carry the
closer axis are those of release 1.2.1.
