Clock tree from the mux at the pins
===================================

The first tree was the tree builder's own, rooted at the clock mux's OR3 and with every clock net listed, on the
stitched placement of commit 6e24086. Its log claimed 83 ps of skew. The timer, on placement estimates with the
extraction rules, read 0.70 ns at the slow corner, and a trial route and extraction of the same tree gave 0.69 ns, so
the estimate was right and the builder's balance was not. Registers in the west half of the die came latest.

Two things lay behind it. The placer had pulled the whole clock mux to x = 1,690 um, the centre of the registers that
its root drives, so the three sources ran as three long nets from their pins to the mux, and the tree grew from an
off-centre root. The builder also priced its clock wires by ``set_wire_rc -clock`` rather than by the layers that the
timer prices, so it gave the short branches too little delay. Each array clock gate drove 192 to 208 registers through
a tree of its own below it, with 438 ps of slew at the gated registers.

The clock tree stage now moves the mux and the logic that only it reads next to ``clk_bx3`` and ``clk_bx2``, carries
the root to the die centre on four ``sg13g2_buf_16`` (a trunk on Metal4 and Metal5 with double spacing, like the
upper levels of the tree), prices the builder's clock wires on Metal5, and copies each array gate until every copy
drives three registers (four gave 165 ps of clock slew at the typical corner on 12 pins, over the 150 ps limit).

.. list-table:: func_fast, slow corner, late derate, after repair
   :header-rows: 1

   * - tree
     - insertion (ns)
     - spread of all sinks (ns)
     - setup WNS (ns)
     - hold WNS (ns)
   * - builder's own, mux at x = 1,690 um
     - 2.20
     - 0.70
     - 0.62 (before repair)
     - -1.24 (before repair)
   * - same, clock wires priced on Metal5
     - 2.04
     - 0.39
     - 0.70
     - 0.05
   * - mux at the pins, trunk to the centre
     - 2.25
     - 0.35
     - 0.63
     - 0.05

The spread left is the builder's: about 0.35 ns over the registers alone, against its own figure of 80 ps. No
setting of the builder tried here changed that (``repair_clock_tree`` changed no cell, and a buffer distance of 160 or
300 um made it worse, 1.2 to 2.1 ns).

The scan clock also needed a delay in front of the APB clock select. In shift both trees run on ``scan_clk`` and the
functional paths between the APB and the core registers are still timed, so with the APB tree 1.5 ns shorter they
missed hold by 1.3 ns. Two ``sg13g2_dlygate4sd3_1`` bring the APB tree to within 0.3 ns of the core tree's mean.
