Where release 1.1's power goes
==============================

Release 1.2 must bring the fast workload's power from 83.29 mW to at most 70.0 mW. Before any change we broke the
sign-off's own figure down by class, by unit and by register group, on the release 1.1 layout (release 1.0.1's
layout with the metal-only ECO, whose power equals 1.0's).

What was run
------------

- At tag v1.1 (ddbe0ee), in a fresh worktree with an empty build folder: ``make eco-gds THREADS=8``, which builds
  1.0.1's layout and the 1.1 metal-only ECO on it (about 8 minutes).
- ``signoff run signoff/tsf_slice_eco.toml --only power -j 8``: PASS in 268 s, ``power_mw=83.29``, with its notes
  "activity comes from a run without cell delays, so glitch power is left out" and "activity is counted from
  34335.5 to 94215.7 ns of the run's 96694.1". Its other figures: internal 69.99, switching 13.22, leakage 0.08,
  clock 17.97, sequential 40.25, combinational 3.84 and macro 21.23 mW.
- ``scripts/power_breakdown.py`` on that run's folder and the 1.1 final netlist. It reads the instance table and
  the pin activity that the sign-off wrote and computes nothing again, so the classes add up to the sign-off's
  figure (the script fails when they don't, when the run's ``power_mw`` differs from its instances' sum, or when the
  netlist is not the run's: run on the placed netlist it stopped with "4909 instances of the run are not in
  .../6_stitch.v"). ``make power-breakdown`` does the same on the current layout.

The clock network is every cell on a path from a clock port to a register or memory clock pin, with the switching of
the nets that it drives; a clock cell belongs to a unit when every pin it reaches is that unit's. A memory port's
power is its clock pin's energy for each access condition at the duty of the port's enables, taken as independent as
the timer takes them. The load fraction is the share of the window's 7,200 core cycles in which a register's output
changes, averaged over the unit's registers.

By class
--------

===============================  =====  =====
class                            mW     share
===============================  =====  =====
register internal                39.05  46.9%
clock network                    17.96  21.6%
event buffers (6), port A        11.26  13.5%
event buffers (6), port B        9.41   11.3%
combinational                    3.82   4.6%
register output switching        1.17   1.4%
event buffers (6), other pins    0.20   0.2%
output memories (2), port A      0.17   0.2%
output memories (2), port B      0.13   0.2%
leakage                          0.08   0.1%
output memories (2), other pins  0.05   0.1%
===============================  =====  =====

Registers draw 40.2 mW and the clock network 18.0 mW, 70% of the total. The event buffers' 20.9 mW are their real
accesses: port A writes in 66.5% of cycles and port B reads in 66.7%, because the workload sends 16 hits per plane
every 24 cycles and each hit is written once and read once. Combinational logic draws only 3.8 mW, and the sign-off
counts no glitches.

By unit
-------

Synthesis flattens the logic cells' names, so their 3.8 mW is given as one row. 50 of the 1,550 spare cells are
flops.

=======================================  =========  =============  ============  ================  =========  ==========  ========
unit                                     registers  load fraction  registers mW  clock network mW  memory mW  leakage mW  total mW
=======================================  =========  =============  ============  ================  =========  ==========  ========
u_search                                 3712       0.0541         9.762         4.800             0.000      0.013       14.575
u_config                                 2567       0.0000         10.630        2.924             0.000      0.009       13.562
u_close                                  1470       0.0047         5.819         1.606             0.000      0.005       7.430
clock trunk and mux (shared)             0          -              0.000         6.437             0.000      0.001       6.439
logic cells (their names carry no unit)  0          -              0.000         0.000             0.000      0.026       3.842
u_buffer_x3                              20         0.1907         0.098         0.082             3.478      0.002       3.661
u_buffer_x1                              20         0.1909         0.105         0.072             3.478      0.002       3.656
u_buffer_y3                              20         0.1905         0.093         0.064             3.478      0.002       3.637
u_buffer_y1                              20         0.1910         0.112         0.044             3.478      0.002       3.636
u_buffer_x2                              20         0.1902         0.100         0.055             3.478      0.002       3.635
u_buffer_y2                              20         0.1914         0.097         0.055             3.478      0.002       3.633
u_output                                 497        0.0340         1.938         0.451             0.349      0.004       2.741
u_builder_x1                             276        0.0768         1.256         0.201             0.000      0.001       1.458
u_builder_x3                             276        0.0765         1.263         0.190             0.000      0.001       1.454
u_builder_x2                             276        0.0769         1.265         0.177             0.000      0.001       1.442
u_builder_y1                             276        0.0771         1.260         0.173             0.000      0.001       1.434
u_builder_y2                             276        0.0770         1.268         0.159             0.000      0.001       1.428
u_builder_y3                             276        0.0769         1.267         0.144             0.000      0.001       1.412
u_readout                                229        0.1294         1.075         0.078             0.000      0.001       1.154
u_formatter                              80         0.0820         0.344         0.000             0.000      0.000       0.344
u_clusterer_y2                           49         0.1767         0.239         0.048             0.000      0.000       0.288
u_clusterer_y1                           49         0.1766         0.244         0.032             0.000      0.000       0.276
u_clusterer_y3                           49         0.1763         0.245         0.020             0.000      0.000       0.265
u_clusterer_x3                           49         0.1761         0.235         0.028             0.000      0.000       0.263
u_clusterer_x1                           49         0.1765         0.239         0.016             0.000      0.000       0.256
u_clusterer_x2                           49         0.1759         0.240         0.008             0.000      0.000       0.248
u_apb                                    84         0.0000         0.151         0.088             0.000      0.000       0.240
u_mapper_y3                              27         0.1484         0.153         0.008             0.000      0.000       0.161
u_mapper_x3                              27         0.1478         0.133         0.000             0.000      0.000       0.133
u_mapper_y2                              27         0.1489         0.129         0.000             0.000      0.000       0.129
u_mapper_y1                              27         0.1489         0.128         0.000             0.000      0.000       0.128
u_mapper_x1                              27         0.1490         0.125         0.000             0.000      0.000       0.125
u_mapper_x2                              27         0.1486         0.124         0.000             0.000      0.000       0.124
u_clock_mux                              14         0.0000         0.069         0.000             0.000      0.000       0.069
u_core_reset                             2          0.0000         0.013         0.000             0.000      0.000       0.013
spare cells                              50         0.0000         0.000         0.000             0.000      0.001       0.001
=======================================  =========  =============  ============  ================  =========  ==========  ========

The 652 clock gates of the comparator arrays are the only gates today, and their registers take a clock edge in 16%
of cycles. Every other register is clocked in every cycle. A register clocked in every cycle while it holds its
value draws about 4.1 uW, plus about 1.1 uW of the clock leaves that drive it.

Register groups that draw most
------------------------------

===================================  =========  =============  =====  =====
group                                registers  load fraction  clock  mW
===================================  =========  =============  =====  =====
u_config/offset_x[]                  1152       0.0000         1.000  4.770
u_config/offset_y[]                  1152       0.0000         1.000  4.762
u_search/g_bank[].u_seeds/entries[]  832        0.0076         1.000  3.416
u_close/slot_deadline[][]            384        0.0003         1.000  1.445
u_close/slot_done[][]                192        0.0026         1.000  0.775
u_builder_x1/slot_count[][]          160        0.0083         1.000  0.664
u_builder_x3/slot_count[][]          160        0.0083         1.000  0.662
u_builder_y3/slot_count[][]          160        0.0083         1.000  0.661
u_builder_y2/slot_count[][]          160        0.0083         1.000  0.660
u_builder_x2/slot_count[][]          160        0.0083         1.000  0.660
u_builder_y1/slot_count[][]          160        0.0083         1.000  0.659
u_readout/hit_data[]                 120        0.1908         1.000  0.613
u_search/g_bank[].u_y2/entries[]     416        0.0675         0.163  0.518
u_search/g_bank[].u_x2/entries[]     384        0.0671         0.163  0.462
u_search/g_bank[].u_x1/entries[]     384        0.0671         0.163  0.459
u_search/g_bank[].u_y3/entries[]     384        0.0665         0.163  0.456
u_search/g_bank[].u_x3/entries[]     384        0.0664         0.162  0.453
u_close/group_rank[][]               96         0.0031         1.000  0.399
u_close/last_event[][]               96         0.0001         1.000  0.390
u_close/slot_event[][]               96         0.0001         1.000  0.388
===================================  =========  =============  =====  =====

(clock: the share of cycles in which the group's registers see a clock edge.)

Plan
----

The breakdown points at one cause: about 7,000 registers that hold their value in nearly every cycle and are still
clocked in every cycle. The recovery gates them through the existing clock gate wrapper, with ``scan_en`` as its test
enable, so that every register still loads exactly what it loads today. The savings below are estimates from the
table. A gated register is taken to save its 4.1 uW and the leaf clock that drives it, less its share of a gate
copy and of the tree that now drives the gates (about 1.4 uW a register with the flow's three registers for each
gate copy, about 0.8 uW with six).

.. list-table::
   :header-rows: 1

   * - step
     - change
     - registers
     - gates
     - estimate (mW)
   * - 1
     - configuration unit: each offset table (plane and axis), the other configuration registers, and ``reg_rdata``,
       each opened by reset or by the write or read that loads it
     - 2,506
     - 14
     - 10.5
   * - 2
     - close control: each slot's state and each close-queue entry, opened by reset or by any update to it
     - about 1,300
     - 40
     - 4.8
   * - 3
     - builders' hit counts, four slots to a gate, opened by reset, a free or a write in the group
     - 960
     - 48
     - 3.5
   * - 4
     - seed queues, each entry, opened by reset, a write to the entry or a shifting pop
     - 832
     - 32
     - 2.9
   * - 5
     - clock tree: the gate copies of these quasi-static groups drive larger leaves than the array gates' three
       registers, as far as the clock slew allows
     -
     -
     - in the figures above

Together about 21.7 mW, which would bring the workload to about 61.6 mW. Steps 1 and 2 alone (15.3 mW) would meet
the goal. Idle pipeline stages (``u_readout/hit_data``, the pair pipeline's window registers, the formatter and output
data registers, about 2 mW with load fractions of 0.05 to 0.19) are the next step if these fall short.

Not planned, with the reason from the table:

- Memory enables already select only real accesses: the event buffers read in 66.7% of cycles against 66.5% of
  writes, so at most 0.03 mW could be saved by reading only planes with hits left.
- Operand isolation: the sign-off counts no glitch power, and all combinational logic draws 3.8 mW.
- The clock trunk and mux (6.4 mW) carry the insertion and skew targets, and stay.

Risks for the review: an enable that drops a load (a register write, a reset, the first cycle after a reset, a mode
switch, a slot free or a queue shift), a gate on the path of the mode switch or the scan shift, insertion and skew
with about 130 more gates and their copies in the tree, and setup to the gates' enables and hold at the fast corner.
