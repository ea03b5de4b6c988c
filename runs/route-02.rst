First routed layout of the 2.0 outline
======================================

Layout b of release 2.0 is the flow of commit 3df680b run from synthesis to GDS on 8 threads: the 2.0 outline and pin
plan (run place-02), the grid with the re-centred straps, and the tree of run cts-04's choice (four trunk stages, the
OR3 on the trunk alone, each gate's own cell on its first leaf, the small domains on a call of their own). The global
route ended without overflow, and detailed routing and the ECO stage left no violation.

.. code-block:: text

   router violations 0
   antenna violations 0
   repaired: func_fast_fast hold 0.036 ns, func_slow_fast hold 0.036 ns       (route.summary.rpt)

   after, ns                                                                   (eco.summary.rpt)
   scene                  setup setup tns      hold  hold tns
   func_fast_slow         0.524     0.000     0.221     0.000
   func_fast_fast         3.235     0.000     0.052     0.000
   func_slow_slow         4.035     0.000     0.221     0.000
   func_slow_fast         5.229     0.000     0.052     0.000
   scan_shift_slow        6.754     0.000     0.221     0.000
   scan_shift_fast        7.727     0.000     0.061     0.000

The own checks that read the routed layout pass on it, with the flow's own extraction for the clock tree:

.. code-block:: text

   clock-tree: PASS func_fast insertion 2.509 ns skew 0.507 ns, func_slow insertion 2.511 ns skew 0.507 ns (at most 2.7
   and 0.6, slow corner, late derate), 10805 sinks with 16 memory clock pins; 0 of 2994 clock gates without a load
   mode-switch: PASS shortest core_clk phase 4.158 ns (at least 4.158) over 20 switches, 180 of 180 events at 72
   reset-x: PASS control outputs after reset: RTL 0 unknown of 422 core and 176 APB samples; final.v 0 unknown
   scan-shift: PASS chain lengths 719 720 719 719 719 719 718 79 720 720 719 719 719 719 719 719 (10866 registers)
   utilization: PASS 66.62% (within 64.5% to 67.5%); 67.14% with 17690 um2 of spare cells

``make equivalence-route-place`` proves the routed netlist equal to the placed one, register by register, with each
gate's own cell now driving a leaf. The same check on release 1.2's layout fails the new clock-gate line, as it must:

.. code-block:: text

   clock-tree: clock gate u_builder_x1/g_count_group[0].u_gate/u_cell has no load
   clock-tree: FAIL func_fast insertion 2.661 ns skew 0.545 ns, func_slow insertion 2.645 ns skew 0.545 ns (...),
   10805 sinks with 16 memory clock pins; 145 of 3079 clock gates without a load (none allowed)
   (release 1.2's final.def with its sign-off parasitics)

``pclk`` reaches its registers in 0.963 ns at the slow corner on the routed layout (``eco.clock_tree.rpt``), against
about 1.0 ns in 1.2. The routed wire is 4,409,737 um (1.2: 4,473,822 um), and the layout holds 73,070 cells without
fill, 2,994 of them clock gates (148 gates and 2,846 copies).

A part of the sign-off was run on this layout in the working build (``--only equiv,slack,clocks,power,ir,lvs,goals``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 115 s
   PASS  slack        54 of 54 items passed, 181 s
   PASS  power        5 of 5 items passed, 304 s
   PASS  clocks       24 of 24 items passed, 321 s
   ERROR ir           0 of 2 items passed, 346 s
   PASS  lvs          11 of 11 items passed, 567 s
   figures: power_mw=61.317 period_ns=8.3167 setup_slack_ns=0.49914 hold_slack_ns=0.02922

``ir`` failed because the supply feed points (``signoff/tsf_slice.sources.toml``) still held the strap positions of
1.x (``power.sources: ['TopMetal1', 71.1, 50.0] lies on no wire of VDD``). ``make power-sources`` wrote them again from
this layout's DEF (254 VDD and 219 VSS points on the same assumed chip grid), and ``ir`` then passed with a drop of
0.080% (0.868 mV), against 0.053% in 1.2 and the plan's 0.07%. ``goals`` could not judge the bench and die-area
figures in a partial run, which the whole sign-off measures.
