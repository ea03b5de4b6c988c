Post-route ECO stage
====================

``flow/eco.tcl`` (commit bdc120b) runs between detailed routing and the GDS. It extracts the routed layout and times
each slow scene with the capacitance scaled by 1.12 and each fast one by 0.88, as the sign-off does with the same
nominal rules. Where every scene meets the clock-tree stage's margins (setup 0.05 ns, hold 0.05 ns, 0.1 ns more at the
memory inputs) and no slew, capacitance or fanout limit is broken, it says so and copies the database. Otherwise it
repairs limits, setup and then hold (only the ends that miss), legalizes the new and changed cells with every other cell
locked, takes the wires off the nets they touch, reroutes incrementally, repeats antenna repair up to three times, and
fills again.

Trial on a layout with misses
-----------------------------

``make eco-demo`` copies the stitched database of commit bf1773f into ``build/eco-demo`` and runs the clock tree with
``CLOCK_TREE_REPAIR = 0``, global routing with ``GLOBAL_ROUTE_REPAIR = 0``, detailed routing and the ECO there (5 min on
8 threads). The routed layout then has the hold misses and the slew, capacitance and fanout misses that the two
repairs would have mended. From ``eco.summary.rpt``:

.. list-table:: Worst slack in ns before and after the ECO
   :header-rows: 1

   * - scene
     - setup
     - hold
     - hold TNS
   * - func_fast_slow
     - 0.734 / 0.735
     - -1.680 / 0.194
     - -69.600 / 0
   * - func_fast_fast
     - 3.243 / 3.243
     - -0.635 / 0.052
     - -40.441 / 0
   * - func_slow_slow
     - 4.090 / 4.090
     - -1.674 / 0.195
     - -69.514 / 0
   * - func_slow_fast
     - 5.236 / 5.236
     - -0.632 / 0.052
     - -40.403 / 0
   * - scan_shift_slow
     - 6.679 / 6.679
     - 0.125 / 0.125
     - 0 / 0
   * - scan_shift_fast
     - 7.717 / 7.717
     - -0.002 / 0.054
     - -0.004 / 0

.. code-block:: text

   pins over their limit: slew 662, capacitance 10, fanout 20    (before)
   pins over their limit: slew 0, capacitance 0, fanout 0        (after)
   cells added 411
   cells resized 36
   cells removed 0
   cells moved 0
   nets rerouted 673
   antenna rounds 0
   router violations 0
   antenna violations 0

Setup met its margin before, so the setup repair changed nothing here, and no antenna round was needed. To see the
setup repair act, the ECO alone was run again on the same routed database with ``SETUP_MARGIN = 1.0`` in a scratch
folder: it resized 16 more cells (52 in all) and took func_fast at the slow corner from 0.734 to 0.749 ns, and reported
``left: func_fast_slow setup 0.749 ns``, because the worst path is a memory read whose clock-to-output no resizing
shortens. No antenna round has yet been needed in any ECO run.

On the release layout
---------------------

In the flow of commit bf1773f the ECO found two fast-corner hold ends at memory data inputs under the margin (0.028 ns
with the memory margin applied) and mended them with 6 added and 3 resized cells and 16 rerouted nets (0.053 ns after).
Run again on its own result (``10_eco.odb`` copied to ``9_route.odb`` in a scratch folder), it reported::

    nothing to repair: every scene meets setup by 0.05 ns and hold by 0.05 ns, and no slew, capacitance or fanout limit is broken

and ``cmp`` found ``10_eco.odb`` equal to its input and the new ``final.def`` equal to the flow's.

Without ``-hold_missed_only`` the hold repair also pads ends that already meet the margin: on the routed layout of
signoff-06 it spent 232 buffers, 70 resized cells and 540 rerouted nets on two missing ends.
