First whole sign-off and the scan output gates
==============================================

The first whole ``signoff run signoff/tsf_slice.toml`` (out folder ``build/signoff/full``) ran on the routed layout of
commit eb3f7d9's flow as it stood before the scan outputs were gated. Every check of function, logic, timing and layout
passed but three::

    FAIL  electrical   slew/func_fast/slow_1p08V_125C: 7 pins over; worst _066256_/A 3.647 ns (at most 2.507)
    ERROR power        the workload test=workload fails on the final netlist: ERROR: scan_out is 0001 in functional mode
    FAIL  gatesim      final/test=workload ... fails from seed1, seed2, seed3, ones: scan_out is 0022 in functional mode

The slow pins are all loads of ``test_mode`` behind its port buffer, a long net that repair left alone because the
constraints hold it constant. The gate-level failures have one cause: the stitch joined each chain's last register
straight to ``scan_out``, so in functional use the outputs followed the core registers, where the interface promises 0
and the bench checks it. Some chains also end on memory capture registers that have no reset, so the own reset check
saw ``scan_out`` unknown after reset on the stitched netlist.

The stitch now puts an AND gate with ``test_mode`` between each chain's end and its output buffer. A run of the four
affected checks on the new layout (``build/signoff/gate_check``) then passed them all:

.. list-table::
   :header-rows: 1

   * - check
     - before the gates
     - with the gates
   * - gatesim
     - 10 of 20 items (every final-netlist run fails)
     - 20 of 20
   * - power
     - error (workload fails)
     - pass
   * - electrical
     - 25 of 28 (7 pins at 3.65 ns)
     - 28 of 28
   * - slack (setup / hold, worst over modes and corners)
     - +0.649 / +0.057 ns
     - +0.649 / +0.057 ns

With the gates, the own checks pass on the routed netlist: 16 chains of 79 to 720 registers shift through, no control
output is unknown after reset, the 20-switch simulation keeps every ``core_clk`` phase at 4.158 ns or more, and the
clock tree has 2.38 ns of insertion and 0.51 ns of skew at the slow corner with extracted parasitics.

The first whole run ended ``SIGNOFF FAIL`` with 25 checks passed, among them DRC (main and extra rules, 6,802 s) and
LVS, and gatesim, power, IR, electrical and record failed. Not yet seen on the gated layout: a whole run, so DRC, LVS,
crossings and the record check stand as in the first run; ``signoff/pending`` lists what is open. With the gates, the
bound on paths to the scan outputs matched no path in the functional modes and was removed with its crossing entry;
the early check passes on the stitched design.
