Release 2.0 signed off from a fresh checkout: make signoff exits 0
==================================================================

Run signoff-13 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of commit 71d5f13 with an empty
build folder, started at 22:41 and ended at 23:35 (3,201 s, 53 min). Commit 71d5f13 holds release 2.0's layout b (run
route-02): the 2.0 outline and pin plan, the grid with re-centred straps, and the clock tree of run cts-04.

In one make it built the layout from synthesis to GDS, proved the routed netlist equal to the placed one, ran the whole
sign-off of ``signoff/tsf_slice.toml`` (``--out build/signoff/full``), then every own check on the routed layout, wrote
the views, ran both view checks on them (the model check at clock slews of 0, 0.125, 0.25 and 0.5 ns) and compared the
footprint with the 2.0 footprint and the pin order with 1.2's, and exited 0. The routed DEF, the views' timing models,
LEF and the layout picture are byte for byte those of the working build.

Sign-off
--------

The clone had no locked limits beside it, so the sign-off's ``lock`` check had nothing to compare and was not
applicable. The release run compares the lock. The other lines of the verdict follow, with the notes of the checks
that bear on this release.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  electrical   28 of 28 items passed, 169 s
   PASS  slack        54 of 54 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 219 s
           note: branches: 99.7% by the design's own bench alone, which is what binds at a release
   PASS  clocks       24 of 24 items passed, 402 s
   PASS  power        5 of 5 items passed, 434 s
   PASS  routing      6 of 6 items passed, 474 s
   PASS  lvs          11 of 11 items passed, 618 s
   PASS  ir           2 of 2 items passed, 626 s
   PASS  mutants      2 of 2 items passed, 680 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2330 s
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tsf_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``goals`` holds the die area of 3,520,038 um2 to the 2.0 goal of at most 3,600,000 um2 and to the locked 4,375,300
um2, and the power of 61.317 mW to at most 70.0 mW.

Own checks and view checks
--------------------------

.. code-block:: text

   assertions: PASS 11 of 11 runs pass, 0 assertions fired (RTL)
   register-trace: PASS 11 runs, 7220 signals and 57664267 value changes compared, 11 of 11 runs pass
   mode-switch: PASS shortest core_clk phase 4.158 ns (at least 4.158) over 20 switches, 180 of 180 events at 72
   reset-x: PASS control outputs after reset: RTL 0 unknown of 422 core and 176 APB samples; final.v 0 unknown
   scan-shift: PASS chain lengths 719 720 719 719 719 719 718 79 720 720 719 719 719 719 719 719 (10866 registers)
   clock-tree: PASS func_fast insertion 2.592 ns skew 0.545 ns, func_slow insertion 2.592 ns skew 0.545 ns (...);
               0 of 2994 clock gates without a load (none allowed)
   utilization: PASS 66.62% (within 64.5% to 67.5%); 67.14% with 17690 um2 of spare cells
   unpadded-path: PASS longest 48 cycles (at most 63), shortest 40, over 300 events of tests/cases/workload.vec
   handoff-sdc: PASS 4656 worst port-path slacks in 6 modes and corners, largest difference 0.000 ps
   check-models: PASS, worst difference per model and arc kind at most 0.6 ps (setup, scan_shift, clock slew 0.25 ns)
   footprint: PASS SIZE, 394 PIN sections in order and 8 memory places equal the reference's (... against
              tsf_slice_2p0.footprint); signal pins along each edge in tsf_slice_1p1.footprint's order and layers
              (201 west, 73 east, 83 north, 35 south)

Release 1.2 against release 2.0
-------------------------------

Each 1.2 figure is from run signoff-11 (or, where named, the release 1.2 build of run signoff-12, whose layout is the
same), each 2.0 figure from this run unless another run is named.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 2.0
   * - die (sign-off ``die_area_um2``)
     - 2636.64 x 1659.42 um, 4,375,293 um2
     - 2363.52 x 1489.32 um, 3,520,038 um2 (-19.5%)
   * - core
     - 2607.84 x 1629.18 um, 4,248,641 um2
     - 2334.72 x 1459.08 um, 3,406,543 um2
   * - utilization, placed, spares aside (``make utilization``)
     - 53.37%
     - 66.62%
   * - placed density in the band between the memory halos, output buffers aside, spares included
     - 42.1% (1,188,628 of 2,823,315 um2)
     - 56.5% (1,190,551 of 2,106,721 um2)
   * - routed wire (sign-off ``wire_length_um``)
     - 4,473,822 um
     - 4,409,737 um
   * - global route overflow at the end of the stage
     - one gcell edge one track over, with free tracks (GRT-9010)
     - none
   * - worst setup / hold slack, all modes and corners (sign-off)
     - +0.648 / +0.064 ns
     - +0.499 / +0.029 ns
   * - insertion func_fast / func_slow, skew (``make clock-tree``)
     - 2.661 / 2.645 ns, 0.545 ns, 2 cells sized to the aim
     - 2.592 / 2.592 ns, 0.545 ns, no cell sized
   * - ``pclk`` mean arrival at the APB registers, slow corner (sign-off ``clocks``)
     - 1.038 ns
     - 0.930 ns
   * - static IR drop (sign-off ``ir``)
     - 0.053%
     - 0.080%
   * - power, fast workload (sign-off ``power``)
     - 61.48 mW
     - 61.32 mW
   * - register internal
     - 16.73 mW
     - 16.74 mW
   * - clock network
     - 18.20 mW
     - 17.99 mW
   * - event buffers, ports A, B and other pins
     - 11.26, 9.41, 0.20 mW
     - 11.26, 9.41, 0.20 mW
   * - combinational
     - 4.07 mW
     - 4.13 mW
   * - register output switching
     - 1.17 mW
     - 1.15 mW
   * - output memories and leakage
     - 0.35 and 0.08 mW
     - 0.35 and 0.08 mW
   * - cells synthesized (sign-off ``synth_cells``)
     - 57,653
     - 57,653
   * - cells routed without fill, of them clock gates
     - 73,412, 3,079 (148 gates and 2,931 copies)
     - 73,070, 2,994 (148 gates and 2,846 copies)
   * - clock gates clocked without a load
     - 145
     - 0
   * - cell area (sign-off ``cell_area_um2``), spare cells in it
     - 1,305,060 um2, 17,690 um2 (1.36%)
     - 1,300,451 um2, 17,690 um2 (1.36%)

Power by class is from ``scripts/power_breakdown.py`` on the sign-off's power check of each layout (run power-02 for
1.2, and for 2.0 the same check on the working build's identical layout, which gave the same 61.317 mW). The band
density counts the band between the memory halos, less the output buffers and their halos, as the specification's
room table does.

Setup slack fell by 0.15 ns and hold slack by 0.035 ns, and both stay positive after the flow's repairs. The worst
setup path is the same kind in both releases: an APB address register into the configuration block's read-data
register (``u_apb/reg_address[5]`` to ``u_config/reg_rdata[6]`` in 2.0, +0.499 ns, against ``reg_address[0]`` to
``reg_rdata[11]`` in 1.2, +0.648 ns). The worst hold path moved from a register into a scan input of the
configuration tables (+0.064 ns) to the pin ``scan_in[10]`` into the scan input of ``u_buffer_x1/read_data[10]``
(+0.029 ns, func_fast at the fast corner).
