Layout of the five 2.0 mends signed off from a fresh checkout
=============================================================

Run signoff-14 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of commit 6bee3c3 with an empty
build folder. It exited 0 after 2,939 s (49 min). Commit 6bee3c3 holds the RTL of the five mends of release 2.0's
defects (commits 66818e6 and 1f5cfad) in 2.0's footprint, floorplan and flow settings, and the extra bench that looks
only at the ports. The layout is new on all layers, because synthesis ran again on the changed RTL.

The run's log was kept only in the machine's cache and is lost. The verdict and figures below are those that the run
wrote to ``runs/signoff.csv`` (commit dc7e01b) and that were read from its reports when it ended.

Results
-------

The sign-off ended in ``SIGNOFF PASS tsf_slice: 28 passed``, with ``lock`` not applicable (no locked limits beside the
clone), as are ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` outside a release run. Every own check,
both view checks and the footprint check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (signoff-13)
     - this run
   * - worst setup / hold slack, all modes and corners
     - +0.499 / +0.029 ns
     - +0.838 / +0.039 ns
   * - insertion func_fast / func_slow, skew (``make clock-tree``)
     - 2.592 / 2.592 ns, 0.545 ns
     - 2.564 / 2.566 ns, 0.522 ns
   * - clock gates without a load
     - 0 of 2,994
     - 0 of 2,924
   * - power, fast workload
     - 61.32 mW
     - 60.81 mW
   * - synthesized cells, cell area
     - 57,653, 1,300,451 um2
     - 57,661, 1,304,050 um2
   * - routed wire
     - 4,409,737 um
     - 4,429,750 um
   * - scan chains
     - 16 of 79 to 720 registers (10,866)
     - 16 of 79 to 724 registers (10,907)
   * - utilization, placed, spares aside
     - 66.62%
     - 66.64%
   * - longest unpadded close-to-output path
     - 48 cycles
     - 48 cycles

The mode-switch check ran on the routed netlist with its senders on ``clk_bx3`` and ``clk_bx2``: the first event after
the window at C + 72 in 20 of 20 switches, 288 events judged, 295 words lost in the clock stops (19 trailers), shortest
``core_clk`` phase 4.158 ns. The hand-off SDCs differed from the working ones by 0.000 ps.

This layout was not released. Rule 3 of the packet rules fails on its RTL while an event waits for readout, and the
mend of that defect needed a new layout (run signoff-15).
