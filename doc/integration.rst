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
The timing model carries the insertion delay from ``clk_bx3`` and ``clk_bx2`` to the registers (at most 2.7 ns at the
slow corner, clock mux included). The chip's clock tree must therefore deliver ``clk_bx3`` and ``clk_bx2`` to the
slice's pins early by that insertion, so that the slice's registers are clocked together with the hit senders and the
segment merger. A tree that delivers the same edge to the slice's pin as to the senders leaves the slice's hold margin
larger and its setup margin smaller by the insertion delay. The same holds for ``pclk`` and the APB requester.

Mode switches
-------------

A mode switch is a write of ``MODE`` while hits flow. The senders must move to the new clock inside the switch window,
which ``STATUS[1]`` shows open. Events with a packet open in the window carry the protocol error flag, and the first
event that closes after it is exact. A core reset returns the slice to fast mode.

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time and independently. The core needs at least two ``core_clk``
edges after ``rst_n`` rises before it takes hits, and the APB side a few ``pclk`` cycles after that before register
transfers complete without error.

Settings
--------

``TIMEOUT`` must stay below 256 cycles, so that no event still holds its slot when its event number comes round again
32 events later. Window, seed-region and offset registers are read while events are processed: change them while no
event is open.

Pins and power
--------------

Hit streams, the two functional clocks and ``rst_n`` are on the west edge, y planes above x planes. Segment records
leave on the east edge, bits 63:32 from the upper lane and 31:0 from the lower one, with ``err_flags`` beside them. APB
and ``pclk`` are on the north edge, scan and test pins on the south edge. The block's supply pins are its TopMetal1
straps; TopMetal2 is free for the chip's grid. Signals use Metal1 to Metal5.

The IR drop is judged with the supply fed only where the chip's TopMetal2 straps are expected to cross the slice's
TopMetal1 straps: east-west straps every 100 um, VDD and VSS in turn, so each net is joined once in 200 um along each
strap of its own. The chip's grid over the slice must be at least that dense.

Views
-----

``make views`` writes the hand-off views into ``build/views``. The timing models and the SPEF files use the
parasitics that the sign-off extracts from the routed layout.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - GDS
     - ``final.gds``
     - routed layout merged with the cells' and memories' layouts
   * - LEF
     - ``tsf_slice.lef``
     - outline, pins and supply pins; Metal1 to TopMetal1 blocked over the whole die
   * - Liberty
     - ``tsf_slice_MODE_CORNER.lib`` for func_fast, func_slow and scan_shift at ``slow_1p08V_125C`` and
       ``fast_1p32V_m40C``
     - one timing model for each mode at each corner
   * - netlist
     - ``final.v``
     - routed netlist without fill cells
   * - SPEF
     - ``slow_1p08V_125C.spef``, ``fast_1p32V_m40C.spef``
     - extracted parasitics, maximum and minimum RC
   * - SDC
     - ``tsf_slice_MODE.sdc`` with ``tsf_slice_common.sdc``
     - the slice's own constraints by mode

Each timing model is written in a session that holds only its own corner's libraries, so the fast model never takes
the slow corner's clock-to-output. The models carry the insertion delay from each clock pin to the registers. Their
ports are left undriven, because the chip times its own drivers, and the SDC's driving buffer would otherwise be
counted into every arc. The models leave out the exceptions that end at a clock (the bounds of the synchronized
crossings and resets), so they time those few paths more tightly than the slice's own sign-off does.
