First routes
============

Global routing of the first tree (commit 6e24086 with the new stages, reserves of 0.5 on Metal2, 0.4 on Metal3 and
0.15 above) used 21% of the tracks and ended with four gcell edges one track over the reserved capacity, all with
free tracks left. Detailed routing took 13 s and left no violation, and its own antenna cure (jumpers, three diodes)
left none for ``check_antennas``.

The overflow sat in one place, (418, 734) to (446, 763) um, reported at 110 to 112% of what detailed routing can fill:
a cloud of about 260 cells with no register among them, 99 of them ``sg13g2_a22oi_1`` and 23 ``sg13g2_nand4_1``,
the select trees of the register read and offset tables. Lowering the Metal2 reserve to 0.3 left the same edge over
(capacity 7, demand 8), so it was not Metal2. Two changes cleared it: a reserve of 0.05 on Metal4 and Metal5, where
use is 15 to 21%, and routability-driven global placement, which spreads such clouds.

.. list-table::
   :header-rows: 1

   * - run
     - edges over the reserve
     - tightest area
     - setup WNS (ns)
     - hold WNS (ns)
     - router violations
   * - reserves 0.5, 0.4, 0.15
     - 4
     - 112%
     - 0.77
     - 0.05
     - 0
   * - reserves 0.4, 0.35, 0.05
     - 0
     - 112%
     - 0.77
     - 0.05
     - 0
   * - the same, with routability-driven placement
     - 0
     - 104%
     - 0.75
     - 0.03
     - 0

Setup and hold are the flow's own figures after extraction, over three modes and two corners, with the memories'
hold margin of 0.1 ns. Placement's own slack fell from 0.62 to 0.57 ns with routability mode, and came back by the
end of routing.
