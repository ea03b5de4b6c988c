Clock trees of the 2.0 outline
==============================

All trees below were built on the same stitched placement of the 2.0 outline (run place-02), each by the tree stage
of the flow in a folder of its own, so they differ only by the setting or the script named. Figures are from the
stage's ``clock_latest.rpt`` and ``clock_tree_repaired.rpt`` (func_fast at the slow corner, late derate, parasitics
estimated from placement).

.. list-table::
   :header-rows: 1

   * - tree
     - trunk
     - small domains
     - latest register
     - core insertion, skew
     - pclk insertion
   * - first 2.0 tree
     - 3 stages, 390 um, two branches on the OR3
     - buf_2 to buf_8
     - 2.914 ns, 6 cells sized, none left
     - 2.914, 0.494 ns
     - 1.285 ns
   * - A
     - 3 stages, 390 um
     - buf_2 to buf_8
     - 2.575 ns
     - 2.576, 0.476 ns
     - 1.285 ns
   * - C
     - 3 stages, 390 um
     - own call, builder's cells
     - 2.602 ns
     - 2.605, 0.478 ns
     - 1.097 ns
   * - D
     - 3 stages, 390 um
     - with the core tree, as 1.2
     - 2.608 ns
     - 2.612, 0.476 ns
     - 1.171 ns
   * - E
     - 4 stages, 350 um
     - own call, builder's cells
     - 2.579 ns
     - 2.582, 0.469 ns
     - 1.286 ns
   * - G
     - 3 stages, 390 um
     - hand-built APB tree (buf_4 leaves, buf_8, buf_16)
     - 2.509 ns
     - 2.509, 0.489 ns
     - 1.558 ns, skew 0.517 ns

In the first tree the branches of ``u_buffer_x1`` and ``u_buffer_y1`` were tapped on the trunk's first span, which with
three stages began at the OR3's output. The OR3 then drove 0.178 pF instead of 0.053 pF in 1.2, its edge slowed to
0.568 ns, and the path through it and the first trunk buffer took 0.888 ns against 0.512 ns. The sizing step found no
cell left to size on the latest path. From tree A on the OR3 drives the first trunk buffer alone (commit 3df680b).

Three trunk stages are no faster than four: each then drives a longer span and more memory branches (seven loads on
``clock_trunk_2``), and E ends 0.02 ns earlier than C. The trunk keeps 350 um, as in 1.x (design review F2, F7).

The ``pclk`` figures move by up to 0.19 ns with changes elsewhere in the tree (C against E), so they only rank the
choices for the APB tree: the tree builder's own cells beat buf_2 to buf_8, and a tree built by hand from leaves at the
middles of eight registers was slowest, because its leaves and middle buffers drive long wires without repeaters
(0.547 ns through one buf_4). The 84 APB registers lie over about 950 x 770 um, and that spread sets the insertion. The
flow keeps the own call with the builder's cells. The routed layout of the same tree as E has 0.963 ns (run
route-02).

The gates' own cells drive their first leaves in every tree above. The latest register stayed at or under 2.609 ns and
no cell was sized, so the late own-cell leaves of run power-02's layout b (design review F1) did not come back. The
routed layout has no gate without a load (0 of 2,994).
