Memory clock branches
=====================

In run signoff-06 the worst setup path of the design was the read of ``u_buffer_x2`` (func_fast, slow corner,
+0.454 ns): the memory's clock pin was reached at 2.485 ns and its read register at 2.005 ns, with the derates. The
memories hung on one tree of their own, fed one buffer ahead of the registers' tree. The tree builder balanced its
sixteen pins to the farthest memory, so they arrived between 2.08 and 2.49 ns, and the padding loop, which aimed each
memory at 0.25 ns ahead of the mean of all 10,805 flops (2.249 ns), could only delay the early ones. The registers
around each memory sit early in the registers' tree, so ``clock_tree.rpt`` showed the memories 0.016 ns after the
flops' mean rather than 0.25 ns before.

Each memory now has a branch of its own (commit cd6c844): ``sg13g2_buf_16`` buffers from the trunk span nearest to it,
at most 350 um apart, up to a driver beside its clock pins. The branches alone reach the memories at 1.09 to 1.80 ns.
Each memory's target is then the mean clock of the registers that feed its inputs or take its outputs (60 to 82
registers, found by a fan-in and fan-out query) less 0.25 ns, but not earlier than 0.5 ns before the latest register,
so that the spread over all sinks stays within the 0.6 ns limit. Delay cells and buffers, largest first, fill the gap
in front of the driver without passing the target. From ``memory_clocks.rpt``:

.. code-block:: text

   memory                       tap            stages registers     mean   target   before    after  delay cells
   u_buffer_x1/u_ram            clock_trunk_1       2        60    2.447    2.197    1.103    2.127  sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_buf_2
   u_buffer_x2/u_ram            clock_trunk_3       2        60    2.404    2.154    1.522    2.115  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
   u_output/u_ram_low/u_ram     clock_trunk_3       4        80    2.224    2.037    1.794    2.039  sg13g2_buf_2 sg13g2_buf_2

   Latest register 2.537 ns.

The before figures are from the routed layout of signoff-06 (commit 34014da), the after figures from the routed layout
of commit bf1773f. Memory slacks are from ``scripts/memory_timing.tcl`` on ``final.def`` with the sign-off's SPEF of
each corner (the before figure at the slow corner equals the sign-off's worst path). Insertion and skew are from
``make clock-tree`` on the same layouts with the slow SPEF, and the lead from the flow's own clock report after
extraction.

.. list-table:: func_fast; func_slow gives the same memory figures with 4.17 ns more setup slack
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst memory read slack, slow corner
     - +0.454 ns (``u_buffer_x2``)
     - +0.829 ns (``u_buffer_y3``)
   * - worst memory read slack, fast corner
     - +5.311 ns
     - +5.428 ns
   * - worst hold at the memory inputs, slow corner
     - +0.499 ns
     - +0.529 ns
   * - worst hold at the memory inputs, fast corner
     - +0.185 ns
     - +0.199 ns
   * - memories against the flops' mean, slow and fast corner
     - +0.015 and -0.008 ns
     - -0.206 and -0.081 ns
   * - insertion, func_fast and func_slow
     - 2.485 and 2.464 ns
     - 2.513 and 2.498 ns
   * - skew over all sinks, both modes
     - 0.462 ns
     - 0.480 ns

Insertion stays within 2.7 ns and skew within 0.6 ns in both modes. The lead on the flops' mean is smaller than
0.25 ns because each memory is aimed at its own registers, which arrive later than the mean, and because the floor
of 0.5 ns before the latest register holds back the output buffers. The lead shrinks at the fast corner, where every
delay is shorter. The read slack at the slow corner gained 0.375 ns. The worst setup path of the design is still a memory read, now
that of ``u_buffer_y3`` at +0.829 ns, which matches the sign-off's timing group on the same layout (setup +0.829 ns,
hold +0.061 ns).
