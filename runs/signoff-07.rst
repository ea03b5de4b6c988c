Closure sign-off from a fresh checkout: SIGNOFF PASS
====================================================

Run signoff-07 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of commit bf1773f with an empty
build folder. It built the layout to GDS in 9 minutes, proved the routed netlist equal to the placed one, ran the whole
sign-off (``signoff run signoff/tsf_slice.toml --record -j 8 --out build/signoff/full``, 1 h 21 min), the own checks
and the view checks. The layout differs from that of signoff-06 in three ways: 100 groups of spare cells, the
memories' own clock branches (run cts-03) and the post-route ECO stage (run eco-01).

.. code-block:: text

   PASS  slack        54 of 54 items passed, 320 s
   PASS  gatesim      22 of 22 items passed, 738 s
   PASS  power        5 of 5 items passed, 777 s
   PASS  rtl          6 of 6 items passed, 852 s
   PASS  mutants      2 of 2 items passed, 1103 s
           note: survivor 103 (control): rtl/tsf_mapper.sv:33: u_clusterer_x1.cluster_valid stuck at 1 ...
   PASS  ir           2 of 2 items passed, 1164 s
   PASS  lvs          11 of 11 items passed, 1445 s
   PASS  drc          3 of 3 items passed, 4878 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsf_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone had no locked limits beside it, so ``lock`` had nothing to compare there; the ``goals`` check, which holds
the locked die area, passed, and ``lock`` passed in run release-01 on the same layout. From ``report.json``::

    setup_slack_ns 0.828989, hold_slack_ns 0.060595, power_mw 83.29 (memories 21.23, clock 17.96),
    ir_drop_pct 0.047, synth_cells 57414, placed_cells 70130, die_area_um2 4375293,
    utilisation_pct 54.91, wire_length_um 4080146, router_violations 0, drc_violations 0,
    lines_percent 100, branches_percent 100, mutants_percent 100, control_mutants_percent 95

The worst setup path (func_fast, slow corner) is still a memory read, now that of ``u_buffer_y3``, whose clock takes
its own branch off the trunk, two buffers, a delay cell, a buffer and the branch driver. It reaches the memory at
2.102 ns with the late derate and the capturing flop at 1.984 ns with the early one, so the memory is clocked about
0.09 ns ahead of that flop without the derates (the flop sits early in the registers' tree), against 0.48 ns behind
in signoff-06::

    Startpoint: u_buffer_y3/u_ram
    Endpoint: u_buffer_y3/read_data[19]$_DFF_P_
         1    2.8752    0.0403    0.2987    1.8383 ^ u_buffer_y3_u_ram_clock_delay_016122/X (sg13g2_dlygate4sd2_1)
         2   13.1662    0.0286    0.1232    2.1017 ^ u_buffer_y3_u_ram_clock_branch_3/X (sg13g2_buf_16)
         1    4.1993    0.0661    6.9039    9.0064 ^ u_buffer_y3/u_ram/B_DOUT[19] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                            9.0065   data arrival time
                        0.0392    0.0039   10.3003 ^ u_buffer_y3/read_data[19]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2495   10.0508   clock uncertainty
                                  0.1092   10.1600   clock reconvergence pessimism
                                 -0.3245    9.8354   library setup time
                                            0.8290   slack (MET)

The worst hold path (func_fast, fast corner) runs from the pair pipeline's y3 match into a y3 comparator entry::

    Startpoint: u_search/u_pipeline/y3_match[6]$_SDFF_PP0_
    Endpoint: u_search/g_bank[1].u_y3/entries[46]$_SDFF_PP0_
                                            1.0381   data arrival time
                                 -0.0913    0.9775   library hold time
                                            0.0606   slack (MET)

Own checks on the final layout:

.. code-block:: text

   assertions: PASS 11 of 11 runs pass, 0 assertions fired (RTL)
   mode-switch: PASS shortest core_clk phase 4.158 ns (at least 4.158) over 20 switches, ... 180 of 180 events at 72
   reset-x: PASS control outputs after reset: RTL 0 unknown of 422 core and 176 APB samples; build/flow/final.v 0 unknown ...
   scan-shift: PASS chain lengths 719 720 719 719 719 719 719 79 719 720 719 719 719 719 719 719 (10866 registers) shifted 785 cycles
   clock-tree: PASS func_fast insertion 2.513 ns skew 0.480 ns, func_slow insertion 2.498 ns skew 0.480 ns (at most 2.7 and 0.6, ...)
   utilization: PASS 53.23% (within 51.5% to 54.0%): cells 1165226 um2 and memories 1096434 um2 over core 4248641 um2 (build/flow/5_place.def); 53.65% with 17690 um2 of spare cells
   unpadded-path: PASS longest 48 cycles (at most 63) ...
   handoff-sdc: PASS 4656 worst port-path slacks ... 0 differ by more than 0.5 ps, largest difference 0.000 ps

``make check-models`` failed, as in run views-01: three late clock-to-output arcs of the scan outputs in the
scan_shift model at the slow corner are 5.0 to 5.4 ps over the flat figure, against 5 ps. ``make signoff`` therefore
exited 1 on that step alone. The miss is listed in the README.

The spare cells are 100 groups of 15 or 16 cells, 1,550 in all: 400 ``sg13g2_inv_2``, 200 ``sg13g2_nand2_2``, 200
``sg13g2_nor2_2``, 100 ``sg13g2_a21oi_2``, 100 ``sg13g2_o21ai_1``, 100 ``sg13g2_mux2_2``, 50 ``sg13g2_sdfrbpq_1``, 350
``sg13g2_tielo`` and 50 ``sg13g2_tiehi``, 17,690 um2 or 1.54% of the placed logic area. Placed utilization is 53.23%
without them and 53.65% with them. The sign-off needed no entry for them: the tied clock pins of the spare flops are
recognized as tied, and the structure, clocks and constrained checks passed.

Nothing failed on the way in this run. Before it, a check of the sign-off's logic group on the same flow found that a
spare tie net and its tie cell shared a name (``spare_0_high``), which stopped the netlist reader and left 329 tie nets
without parasitics; the nets were renamed (commit 0ef768e). The ECO stage of this flow mended two fast-corner hold ends
at memory data inputs (6 cells added, 3 resized, 16 nets rerouted). DRC with the extra rules took 4,878 s.
