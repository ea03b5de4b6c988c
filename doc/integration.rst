Integration notes
=================

These notes are for the chip team that places the eight slices. The ports and registers are described in
``interface.rst``.

Clocks
------

``clk_bx3`` and ``clk_bx2`` must come from one generator, with rising edges aligned every three ``clk_bx3`` periods (two of ``clk_bx2``), and
enter on the west edge next to each other. Only one of them drives the core at a time. ``pclk`` (50 MHz) is
asynchronous to both. ``scan_clk`` is used only with ``test_mode`` high.

The port budgets are counted from the mean arrival of ``core_clk`` at the slice's registers, not from the clock pins.
The timing models carry the insertion delay from ``clk_bx3`` and ``clk_bx2`` to the registers (2.0 to 2.5 ns at the
slow corner and 0.90 to 1.12 ns at the fast corner in release 2.1, clock mux included, against 2.0 to 2.5 ns and 0.85
to 1.05 ns in 2.0). The chip's clock tree should therefore deliver
``clk_bx3`` and ``clk_bx2`` to the slice's pins early by that insertion, so that the slice's registers are clocked
together with the hit senders and the segment merger.

A tree that delivers the same edge to the slice's pins as to the senders and the merger shifts the margins in
opposite directions at the two sides of the slice. The figures below are read from the func_fast models of release 2.1
(views of the layout of run signoff-15), with release 2.0's in brackets, at a load of 0.020 pF and with both slews at
0, before the chip's derates (func_slow differs by under 15 ps).

.. list-table::
   :header-rows: 1

   * - ports
     - model figure, slow corner
     - model figure, fast corner
     - effect of a pin edge aligned with the chip's registers
   * - ``seg_*`` clock-to-output
     - 2.67 to 3.44 ns (2.61 to 3.30)
     - 1.19 to 1.44 ns (1.14 to 1.37)
     - the merger's setup margin shrinks and its hold margin grows by that delay
   * - ``err_*`` clock-to-output
     - 3.55 to 4.01 ns (3.20 to 3.91)
     - 1.49 to 1.64 ns (1.35 to 1.58)
     - as for ``seg_*``
   * - ``hit_*`` hold
     - 0.98 to 1.84 ns (1.06 to 1.84)
     - 0.54 to 0.84 ns (0.61 to 0.86)
     - a hit must stay valid that long after the pin edge, against 0.2 ns of input hold from the senders, so
       hold fails by the figure less 0.2 ns
   * - ``hit_*`` setup
     - -1.50 to -0.60 ns (-1.50 to -0.68)
     - -0.70 to -0.39 ns (-0.72 to -0.45)
     - the senders gain that much setup margin

A tree that is only balanced at the pins therefore needs about 1.7 ns of extra delay on the hit lines at the slow
corner and 0.7 ns at the fast corner, so balancing the clock to the slice's registers is the better choice. The same
holds for ``pclk`` and the APB requester, with an insertion of about 1.17 ns at the slow corner in release 2.1 (the
mean arrival at the APB port registers, sign-off ``clocks`` in run signoff-15) against 0.93 ns in 2.0, 1.04 ns in 1.2
and about 0.8 ns in 1.1. The ``apb_rdata`` clock-to-output in the models is 1.66 to 2.30 ns at the slow corner (2.0:
1.39 to 1.68 ns, 1.2: 1.58 to 2.14 ns). The 84 APB registers lie spread between the APB pins and the configuration
block, and in 2.0 that spread set the tree's delay more than its cells did (run cts-04). ``pclk``'s insertion stays
well under the 2.7 ns limit, and its port budgets and skew pass (sign-off ``clocks``).

Mode switches
-------------

A mode switch is a write of ``MODE`` while hits flow. The senders must move to the new clock inside the switch window,
which ``STATUS[1]`` shows open. Words offered while ``core_clk`` is stopped are lost, trailers included. Events with
a packet open in the window carry the protocol error flag, a plane that lost a trailer starts its next packet at its
next header, and the first event that closes after the window is exact. A core reset returns the slice to fast mode.

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time and independently. Senders must hold their words until the
seventh ``clk_bx3`` edge after ``rst_n`` rises (the third after a reset taken in fast mode or one of at least 36 ns),
and the APB side needs a few ``pclk`` cycles after that before register transfers complete without error. A transfer
cut by either reset is done as issued or not at all, and after a write answered with ``apb_slverr`` around an
``rst_n`` pulse, however short, every register holds its reset value.

Both resets are released through synchronizers, so the slice's own constraints bound each only by one period of the
domain that it resets, with the clock latency ignored and no hold check. The timing models leave these bounds out and
keep a plain setup arc against the clock, which is not the right check for an asynchronous reset. The chip's SDC
should set ``set_false_path -hold`` from ``rst_n`` and ``presetn`` at the slice's pins and bound them with
``set_max_delay -ignore_clock_latency``. The budgets below are the bound less the slice's longest internal delay,
recovery time included, in func_fast at the slow corner, timed on release 2.1's routed layout with the sign-off's
parasitics by ``make reset-budgets`` (run signoff-15). In func_slow the core's synchronizer has the bound of one
``clk_bx2`` period instead.

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - bound
     - internal delay
     - budget at the pin
   * - ``rst_n``
     - ``clk_bx3``: core and the mux's fast side
     - 8.317 ns
     - 1.173 ns
     - 7.14 ns
   * - ``rst_n``
     - ``clk_bx2``: the mux's slow side
     - 12.475 ns
     - 0.377 ns
     - 12.10 ns
   * - ``rst_n``
     - ``pclk``
     - 20 ns
     - 1.563 ns
     - 18.44 ns
   * - ``presetn``
     - ``pclk``
     - 20 ns
     - 0.360 ns
     - 19.64 ns

Settings
--------

``TIMEOUT`` must stay below 256 cycles, so that no event still holds its slot when its event number comes round again
32 events later. Every value below 256 is usable in both modes, close backlogs included. Window, seed-region and offset registers are read while events are processed: change them while no
event is open.

Pins and power
--------------

Release 2.0 has a new footprint: a die of 2363.52 x 1489.32 um (3,520,038 um2, 19.5% smaller than 1.x's 2636.64 x
1659.42 um) with the same pins on the same edges, in the same order along each edge and on the same layers. A chip
floorplan made for 1.x must be redone for it, so 2.0 is a new block version. Chips built with 1.x keep release 1.2.1,
which stays buildable and signed off from its tag. Release 2.1 keeps 2.0's footprint. The exact pin shapes are in
``flow/tsf_slice_2p0.footprint``, which ``make footprint`` holds the LEF to. In outline, from the die's lower left
corner:

.. list-table::
   :header-rows: 1

   * - pins
     - edge and layer
     - centres, um
   * - ``hit_y1_*``, ``hit_y2_*``, ``hit_y3_*``
     - west, Metal3
     - y = 817.32 to 1245.72, y1 at the top
   * - ``rst_n``, ``clk_bx3``, ``clk_bx2``
     - west, Metal3
     - y = 814.80, 815.64, 816.48
   * - ``hit_x1_*``, ``hit_x2_*``, ``hit_x3_*``
     - west, Metal3
     - y = 243.60 to 674.52, x3 at the bottom
   * - ``seg_data[63:32]``, ``seg_valid``
     - east, Metal3
     - y = 901.74 to 937.44, above the upper output buffer
   * - ``seg_data[31:0]``, ``err_flags``
     - east, Metal3
     - y = 549.36 to 587.16, below the lower output buffer
   * - APB, ``pclk``, ``presetn``
     - north, Metal2
     - x = 2161.92 to 2339.52, east of the memory row
   * - ``scan_*``, ``test_mode``
     - south, Metal2
     - x = 2161.92 to 2339.52, east of the memory row

The block's supply pins are its TopMetal1 straps, 4 um wide: 31 VSS straps centred at x = 28.86 + 75.6k um and 31 VDD
straps at x = 66.66 + 75.6k um (k = 0 to 30), and short straps of the memories' grid over the channels of each memory
row (VDD at x = 721.94 and 1442.42 um, VSS at 1449.26 um). TopMetal2 is free for the chip's grid. Signals use Metal1 to Metal5.

The IR drop is judged with the supply fed only where the chip's TopMetal2 straps are expected to cross the slice's
TopMetal1 straps: east-west straps every 100 um, VDD and VSS in turn, so each net is joined once in 200 um along each
strap of its own (``make power-sources`` writes these points from the routed DEF). The chip's grid over the slice must
be at least that dense. On that assumption the static drop is 0.049% of the supply in release 2.1 (sign-off ``ir`` in
run signoff-15), against 0.080% in 2.0 and 0.053% in 1.2.

The slice carries filler cells but no metal fill. Its sign-off runs the kit's main and extra DRC rules on the block's
GDS and leaves the density rules out (the ``drc`` check's note in run signoff-10), so metal and active
density over the slice are for the chip's fill and the chip's DRC to judge.

Power
-----

Release 2.1 draws 61.1 mW in the fast workload (the sign-off's ``power`` check at the slow corner, 120.24 MHz, run
signoff-15), against 61.3 mW for 2.0, 61.5 mW for 1.2 and 83.3 mW for 1.0 and 1.1, so eight slices draw about 489 mW.
The clock network takes 17.8 mW, against 18.0 mW in 2.0 and 18.2 mW in 1.2. Release 2.0 saved 0.2 mW there by dropping
the 145 clock gate cells that 1.2 kept clocked without a load and by shorter tree wires. Everything else is 1.2's,
whose saving came from clock gates on the configuration tables and settings, close control's slots, the builders' hit
counts and the seed queues (run power-02). The event buffers' 20.9 mW are their real accesses and stay. The clock
tree carries 2,957 clock gate cells (148 gates and 2,809 copies, 2.0: 2,994, 1.2: 3,079), and its insertion delay to
the latest register at the slow corner is 2.55 ns in func_fast and 2.57 ns in func_slow, with 0.53 ns of skew
(``make clock-tree``, against 2.59 ns in 2.0 and 2.65 ns in 1.2).

Spare cells and ECOs
--------------------

The slice holds 1,550 spare cells in 100 groups spread over the logic in proportion to its area: 400 inverters, 200
NAND2, 200 NOR2, 100 AOI21, 100 OAI21, 100 2:1 muxes and 50 scan flops, with 400 tie cells that hold their inputs. Their
names start with ``spare_`` and each group's cells share a number (``spare_17_nand_1``). Their outputs are open, and a
spare flop's clock is tied low, so a metal-only fix connects a spare to the logic and, for a flop, to a leaf of the
clock tree. The specification's floorplan section lists the mix.

Release 1.1 used 13 of them in a metal-only ECO on the 1.0 layout (tag v1.1, run record eco-metal-01). Releases 1.2,
2.0 and 2.1 are new layouts on all layers and carry the full set of 1,550 again, in the same groups and mix (in 2.1
they take 17,690 um2, 1.36% of the routed cell area of 1,305,278 um2, as in 2.0). The planner and
script of 1.1's metal-only ECO stay at tag v1.1: they find 1.1's nets by name and function and would need a new plan
for any other change.

The layout flow ends with a post-route ECO stage (``make eco``, ``flow/eco.tcl``). It times the routed layout with
extracted parasitics at both corners and, where a margin is missed, repairs it with new and resized cells, reroutes
only the nets it touched, and checks antennas again. A later change of the database can reuse it.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from a fresh checkout: it builds the layout, has the
sign-off extract the parasitics, and writes the LEF, the timing models and the SDCs from the final database.
Release 1.2's outline, pins and memory places are release 1.1's, so a chip floorplan made with 1.0 or 1.1 stands
for it. Release 1.2.1 keeps 1.2's layout and rewrites only the timing models' output tables, with a closer clock-slew
axis. Release 2.0's views are those of its new layout in the smaller outline: every view is new, LEF included, and
``make footprint`` compares the LEF's SIZE and PIN sections, in order, and the memories' places with the 2.0
footprint, and the order and layers of the pins along each edge with 1.2's. Release 2.1's views are new again, LEF
included, from its new layout in the same footprint. Its LEF equals the 2.0 footprint (``make footprint`` in run
signoff-15), so a chip floorplan made for 2.0 stands for it.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - modes and corners
     - contents
   * - GDS
     - ``final.gds``
     - all
     - routed layout merged with the cells' and memories' layouts
   * - LEF
     - ``tsf_slice.lef``
     - all
     - outline, pins and supply pins; Metal1 to TopMetal1 blocked over the whole die
   * - Liberty
     - ``tsf_slice_MODE_CORNER.lib``
     - func_fast, func_slow and scan_shift at ``slow_1p08V_125C`` and ``fast_1p32V_m40C``
     - one timing model for each mode at each corner
   * - SDC
     - ``tsf_slice_MODE_CORNER.sdc``
     - the same six
     - the slice's constraints as the timer resolves them on the routed layout
   * - netlist
     - ``final.v``
     - all
     - routed netlist without fill cells, spare cells included
   * - SPEF
     - ``slow_1p08V_125C.spef``, ``fast_1p32V_m40C.spef``
     - slow and fast corner
     - extracted parasitics, maximum and minimum RC
   * - DEF
     - ``final.def``
     - all
     - routed layout

There is no typical-corner model. Each timing model is written in a session that holds only its own corner's
libraries, so the fast model never takes the slow corner's clock-to-output. The models carry the insertion delay from
each clock pin to the registers. Their ports are left undriven, because the chip times its own drivers, and the SDC's
driving buffer would otherwise be counted into every arc. ``make check-models`` compares every port's setup, hold and
clock-to-output in each model with the flat timing of the routed layout.

The outputs' clock-to-output and slew tables hold figures timed on the routed layout, at every point of this grid:

- clock slew at the clock pin: 0, 0.05, 0.1, 0.15, 0.2, 0.3, 0.4, 0.6 and 0.8 ns (from release 1.2.1; 0, 0.05, 0.1, 0.2,
  0.4 and 0.8 ns before);
- load outside the slice: 0, 0.005, 0.010, 0.015, 0.020, 0.025, 0.030, 0.040, 0.050, 0.070 and 0.100 pF. Each table's
  index adds the pin's own capacitance (2 to 6 fF), as the chip's timer does.

The models are valid for loads from 0 to 0.100 pF and for clock slews up to 0.8 ns at the pins. Each output pin's
``max_capacitance`` is the largest load of its tables, so the chip's timer flags a larger load instead of extrapolating.
At the constraints' 0.020 pF the tables equal the flat timing. Between the load points they agree with it within
0.7 ps (model check at 0.0125, 0.035 and 0.060 pF, run views-02). Between the clock slews they agree with it within
0.7 ps in 2.1, 0.6 ps in 2.0 and 1.5 ps in 1.2.1 (model check at 0.125, 0.25 and 0.5 ns, which ``make signoff`` runs;
runs signoff-15, signoff-13 and signoff-12). Release 1.2's views, with
points at 0.2, 0.4 and 0.8 ns alone, read every clock-to-output up to 5.6 ps early at a clock slew of 0.3 ns and 9.7
ps early at 0.6 ns (run views-03): a chip that uses them with clock edges slower than 0.2 ns at the slice's pins
should take release 1.2.1's views, which differ from 1.2's in nothing else. The delays carry no derate, because the
chip derates the model's arcs as it does any cell's. The inputs' setup and hold tables are those of the layout tool's
model writer, on its own axis of nine clock slews; the model check compares them at the same clock slews as the
outputs, and at a data slew of 0.

Each hand-off SDC reads on its own: the common constraints are inlined with their comments, and the port budgets
count from the slice register whose clock arrives nearest the tree's mean at that corner, named with
``-reference_pin``. That register differs between the corners, so each file holds at its own corner only.
``make check-handoff-sdc`` times every port of the routed layout with the hand-off and the working SDCs and fails on
any difference over 0.5 ps.

Several figures rest on views that the slice does not make. Every path into or out of a memory, the memories' clock
lead and the hold at their inputs are timed with the memories' own Liberty views, whose fast corner is characterized at
-55 C against -40 C for the cells. The static IR drop rests on the assumed density of the chip's TopMetal2 grid (see
Pins and power).
