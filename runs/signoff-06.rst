Second whole sign-off: SIGNOFF PASS
===================================

Run signoff-06 (commit 34014da, ``signoff run signoff/tsf_slice.toml -j 8 --out build/signoff/full``) ran on the same
routed layout as signoff-05, with the pending row removed, ``runs/signoff.csv`` committed and the testbench's new
``scan_hold`` run (11 runs). It ended::

    PASS  bench        17 of 17 items passed, 54 s
    PASS  gatesim      22 of 22 items passed, 1202 s
    PASS  mutants      2 of 2 items passed, 1488 s
            note: survivor 103 (control): rtl/tsf_mapper.sv:33: u_clusterer_x1.cluster_valid stuck at 1 ...
    PASS  lvs          11 of 11 items passed, 2281 s
    PASS  drc          3 of 3 items passed, 7639 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

From ``build/signoff/full/report.json``::

    {"version": "1.6d", "name": "tsf_slice", "verdict": "PASS", "release": false, "not_run": []}
    figures: power_mw 82.21, setup_slack_ns 0.45437, hold_slack_ns 0.062693, synth_cells 57414,
             die_area_um2 4.3753e+06, core_area_um2 4.2486e+06, wire_length_um 4.0716e+06

The worst setup path (func_fast, slow corner) is an event buffer's read: the memory's clock-to-output is 6.91 ns of the
8.32 ns period. Its clock pin, on the memory branch of the tree, is reached at 2.485 ns with the late derate and the
capturing flop at 2.005 ns with the early one, so this memory is clocked after its read register, not the planned
0.25 ns ahead. The path still meets with 0.454 ns to spare; a tree that leads the memory branch as planned would
widen it::

    Startpoint: u_buffer_x2/u_ram
    Endpoint: u_buffer_x2/read_data[16]$_DFF_P_
                        0.0468    0.0010    2.4846 ^ u_buffer_x2/u_ram/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
         1    4.8676    0.0680    6.9091    9.3937 ^ u_buffer_x2/u_ram/B_DOUT[16] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                            9.3940   data arrival time
                        0.0541    0.0008   10.3220 ^ u_buffer_x2/read_data[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2495   10.0725   clock uncertainty
                                 -0.3220    9.8483   library setup time
                                            9.8483   data required time
                                           -9.3940   data arrival time
                                            0.4544   slack (MET)

The worst hold path (func_fast, fast corner) runs from the pair pipeline's y limit into a y3 comparator entry::

    Startpoint: u_search/u_pipeline/limit_y[0][12]$_SDFF_PP0_
    Endpoint: u_search/g_bank[1].u_y3/entries[11]$_SDFF_PP0_
                                            1.0154   data arrival time
                                 -0.0925    0.9528   library hold time
                                            0.9528   data required time
                                           -1.0154   data arrival time
                                            0.0627   slack (MET)

The project's own checks on this layout (run checks-01) all pass. The project's equivalence of the routed netlist
with the RTL (``make equivalence-route``) is still without an answer after four runs with different settings, and is
listed in ``signoff/pending`` under its own key; the sign-off's ``rtl`` and ``equiv`` checks passed on that netlist.
