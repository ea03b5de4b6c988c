Mode switches on release 2.1's routed netlist
=============================================

Run mode-switch-01 is the ``make mode-switch`` step of run signoff-15 (commit 4621fe9), on the routed netlist
``build/flow/final.v`` of release 2.1's layout, in the simulator without cell delays. The testbench makes 20 switches
under APB control, alternating fast to slow and slow to fast, while hit senders on ``clk_bx3`` and ``clk_bx2`` keep
sending. Each sender moves to the new clock at its own time inside the window, so words and trailers fall into the
clock stop and are lost there. For every switch it measures each ``core_clk`` phase and judges the first event that
closes after the window at C + 72.

.. code-block:: text

   mode-switch: PASS shortest core_clk phase 4.158 ns (at least 4.158) over 20 switches, first event after the window
                at C + 72 in 20 of 20, 288 events judged (261 with no word in a window, 27 open in one, flag 7 seen on
                20), 295 words lost in the clock stops (19 trailers), 0 errors (build/flow/final.v)

The shortest high and low phases are both 4.158 ns, half the fast period, and no phase was shorter. The longest stop
is 47.821 ns from fast to slow and 31.188 ns from slow to fast. Every one of the 288 events that closed was judged, 278
records left, and none came at another latency than 72.

C and the record's edge are counted as the bench counts edges. The first event after a window is the first to close
once ``STATUS`` shows the window closed.

.. list-table::
   :header-rows: 1

   * - switch
     - to
     - stop (ns)
     - words lost in the stop
     - trailers lost in the stop
     - first event after the window (event bits 7:0)
   * - 1
     - slow
     - 47.821
     - 4
     - 0
     - 38, C = 373, first record at 445 (C + 72)
   * - 2
     - fast
     - 27.029
     - 5
     - 0
     - A8, C = 659, first record at 731 (C + 72)
   * - 3
     - slow
     - 47.821
     - 30
     - 0
     - 18, C = 1065, first record at 1137 (C + 72)
   * - 4
     - fast
     - 31.188
     - 12
     - 0
     - 88, C = 1373, first record at 1445 (C + 72)
   * - 5
     - slow
     - 43.663
     - 25
     - 1
     - F8, C = 1780, first record at 1852 (C + 72)
   * - 6
     - fast
     - 27.029
     - 10
     - 0
     - 68, C = 2087, first record at 2159 (C + 72)
   * - 7
     - slow
     - 47.821
     - 9
     - 5
     - D8, C = 2495, first record at 2567 (C + 72)
   * - 8
     - fast
     - 31.188
     - 8
     - 4
     - 48, C = 2800, first record at 2872 (C + 72)
   * - 9
     - slow
     - 39.504
     - 20
     - 0
     - B8, C = 3206, first record at 3278 (C + 72)
   * - 10
     - fast
     - 27.029
     - 10
     - 0
     - 28, C = 3491, first record at 3563 (C + 72)
   * - 11
     - slow
     - 47.821
     - 28
     - 0
     - 98, C = 3897, first record at 3969 (C + 72)
   * - 12
     - fast
     - 31.187
     - 12
     - 0
     - 08, C = 4204, first record at 4276 (C + 72)
   * - 13
     - slow
     - 39.504
     - 19
     - 4
     - 78, C = 4612, first record at 4684 (C + 72)
   * - 14
     - fast
     - 31.187
     - 10
     - 1
     - E8, C = 4918, first record at 4990 (C + 72)
   * - 15
     - slow
     - 43.663
     - 26
     - 0
     - 58, C = 5324, first record at 5396 (C + 72)
   * - 16
     - fast
     - 27.029
     - 6
     - 0
     - C8, C = 5610, first record at 5682 (C + 72)
   * - 17
     - slow
     - 39.504
     - 21
     - 0
     - 38, C = 6016, first record at 6088 (C + 72)
   * - 18
     - fast
     - 31.188
     - 11
     - 0
     - A8, C = 6323, first record at 6395 (C + 72)
   * - 19
     - slow
     - 39.504
     - 18
     - 4
     - 18, C = 6731, first record at 6803 (C + 72)
   * - 20
     - fast
     - 27.029
     - 11
     - 0
     - 88, C = 7038, first record at 7110 (C + 72)

Trailers were lost in the stop at switches 5, 7, 8, 13, 14 and 19, and after it, on a plane that had not yet moved,
at switches 3, 9, 11 and 17.

Release 2.0's check, run in signoff-13, moved every sender at the same time and lost no word, so its figure of 180 of
180 events at 72 said nothing about lost trailers. On release 2.0's RTL this check fails: 12 of 20 switches go wrong
with 159 errors.

Not covered: cell and wire delays (the netlist runs without them), metastable synchronizers, and senders that move at
times they could only choose by seeing ``core_clk`` stop, as this bench does.
