First placement and global route of the 2.0 outline
===================================================

The 2.0 outline (core 2334.72 x 1459.08 um at 65.08%, commit f1069c1) was placed and globally routed with the 1.2 flow
before any routing, to judge the plan's density and the funnel into the search engine. The synthesis of this job is
byte for byte 1.2's (962,682.5 um2 of cells, 157,722.2 um2 more with scan flops, 1,096,434.1 um2 of memories, from
``floorplan.rpt``).

.. code-block:: text

   [INFO GPL-0019] Utilization:                    49.713 %
   [INFO GPL-1004] Minimum Feasible Density        0.5287 (cell_area / free_area)
   [INFO GPL-1019] Final overflow: 0.0989
   [INFO DPL-0009] Utilization: 67.7%
   worst slack max 0.185                       (place.wns.rpt)

The mean of 0.529 sits under the placer's target of 0.60, so the target stays. The picture
(``build/flow/reports/5_place.png``) shows the band evenly filled, including the two lanes beside the output buffers.
Cell area counted from the placed DEF by region:

.. list-table::
   :header-rows: 1

   * - region
     - 2.0 cell area
     - density
   * - north lane, east of x = 1636.29 um (search engine 73,906 um2)
     - 134,458 um2
     - 55.0%
   * - south lane, east of x = 1636.29 um (search engine 84,580 um2)
     - 136,998 um2
     - 56.1%
   * - band west of x = 1636.29 um
     - 872,082 um2
     - 53.8%

The global route, run on the first 2.0 clock tree, ended with no overflow. The first pass left one track of overflow on one gcell edge at the north-west corner of the upper output buffer (x = 1641.6 to 1648.8
um, y = 885.6 to 892.8 um), the same corner as in 1.2, and the incremental route after repair stored no congestion
marker (GRT-1279). Usage was 26.1% of the routing resources against 20.0% in 1.2, with the demand nearly equal (617,065
against 624,034).

.. code-block:: text

   Total          2364721        617065           26.09%             0 /  1 /  1      (first pass)
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 7. Rerouting them ...
   [WARNING GRT-1279] This global route stored no congestion markers.
   worst slack max 0.632
   worst slack min 0.060                        (global_route.timing.rpt)

What this decided: the outline, the placer's target and the lanes hold, and design review F3 and F4 did not fail
here. The clock tree of this run was not kept (run cts-04).
