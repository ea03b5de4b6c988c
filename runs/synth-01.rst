First synthesis and the array depth
===================================

The first synthesis of the whole slice (commit 781484d, func_fast constraints, slow corner, register policy keep)
gave 59,595 cells and 11,392 registers at ARRAY_DEPTH 10, and 57,324 cells and 10,874 registers at ARRAY_DEPTH 8.
The standard-cell area is about 0.99 mm2 at depth 10 (2,093,463 um2 with the eight memories), close to the plan's
estimate of 0.9 mm2, but the cell count is nearly twice the plan's 32,000, because the plan counted area, not cells:
about 12,500 of the cells are small AOI gates of the register read and table select multiplexers.

.. list-table::
   :header-rows: 1

   * - ARRAY_DEPTH
     - cells
     - registers
     - area with memories (um2)
   * - 10
     - 59,595
     - 11,392
     - 2,093,463
   * - 8
     - 57,324
     - 10,874
     - 2,051,739

Each step of depth costs about 1,150 cells. The plan asks for the depth within 8 to 12 that comes nearest 32,000
cells, which is 8, so ARRAY_DEPTH is now 8 in the RTL and the model. Both counts are within the locked planned size
of 64,000 cells.

The worst path before repair, with ideal clocks, is -1.47 ns, from the search loop's bank register through the bank
claim to the close queue's occupancy counter. Synthesis's own layout estimate still meets 8.32 ns by 0.15 ns. It is the
first path to watch at placement.
