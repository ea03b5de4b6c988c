Sitkan-TSF slice specification
==============================

The slice is the hit-clustering and track-segment finder of a level-1 pixel track-trigger ASIC in IHP SG13G2. The chip
deals whole events round-robin to eight identical slices, so one slice takes one event in every eight bunch crossings:
one event per 24 core cycles in fast mode (``clk_bx3``, 120.24 MHz, period 8.3167 ns) and one per 16 in slow mode
(``clk_bx2``, 80.16 MHz, period 12.475 ns). Six hit streams, one per detector plane, are built into six SRAM event
buffers. When an event closes, its hits are read out, clustered, mapped to plane coordinates and loaded into the search
engine, which pairs seeds of plane y1 with hits of y2, confirms them in y3 and in two of the three x planes, and writes
64-bit segment records into an output buffer that releases them exactly 72 core cycles after the close. What is seen at
the ports and registers is in ``interface.rst``; this page explains how the slice produces it.

The tracking scheme follows the Pixel Trigger System specifications, sections Pixel Processor and FPGA Tracker: hits are
grouped by event, clustered along rows within a column, translated from chip, column and row to plane positions, and
segments are built from a seed plane, the next y plane, a projection into the third y plane and two of three x planes.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - job
   * - ``tsf_event_builder``
     - 6
     - parses its plane's packets, applies the packet rules and writes accepted hits into its event buffer at
       {event[7:3], hit[3:0]}; keeps the hit count of each slot
   * - ``tsf_event_buffer``
     - 6
     - wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``: port A writes, port B reads
   * - ``tsf_close_control``
     - 1
     - slot states, trailer flags, timeouts, the close queue with its spacing rule, the cycle counter
   * - ``tsf_readout``
     - 1
     - reads the next closed event from all six buffers, one hit per cycle and plane
   * - ``tsf_clusterer``
     - 6
     - joins runs of adjacent rows in one column
   * - ``tsf_mapper``
     - 6
     - chip, column and row to plane x and y with the chip-row and chip-column offsets
   * - ``tsf_search_engine``
     - 1
     - seed queues, comparator arrays with two banks, the pair loop, projection, y3 and x compares
   * - ``tsf_formatter``
     - 1
     - builds the 64-bit record of each kept pair
   * - ``tsf_output_buffer``
     - 1
     - two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (record bits 63:32 and 31:0), the release queue and the east-edge
       output registers, error flags included
   * - ``tsf_config``
     - 1
     - the register map in the core domain, the switch window and the sticky error status
   * - ``tsf_apb_if``
     - 1
     - APB3 completer in the ``pclk`` domain, one request and acknowledge crossing to ``tsf_config``
   * - ``tsf_clock_mux``
     - 1
     - glitch-free selection of ``clk_bx3``, ``clk_bx2`` or ``scan_clk`` onto ``core_clk``
   * - ``tsf_clock_gate``, ``tsf_clock_select``, ``tsf_sync``, ``tsf_reset_sync``, ``tsf_record_ram``
     -
     - wrappers of the clock gate cell, the ``pclk`` test mux, the two-flop synchronizer, the reset synchronizer and the
       256x32 output memory

Event building
--------------

Each builder registers its input word at the sampling edge W, decodes it in the next cycle and writes an accepted hit
into port A of its buffer at address {event[7:3], count[3:0]}. The hit count of each slot is kept in the builder (32
counts of 5 bits) and cleared when the slot is freed. The builder asks close control for the state of the header's slot
during decode; close control answers from its slot table for all six planes at once.

Close control holds, per slot, the state (free, open, complete, closed), the event number, six trailer flags, the edge of
the first header, the last closed event with a valid bit, and whether the slot half a turn ahead has opened since this
slot opened, which decides whether a close sets the valid bit. A free-running 10-bit cycle counter, ``now``,
is kept here and shared with the back end for time stamps. The close queue has eight entries. Events enter it at
completion and leave it when the readout takes them. The close spacing keeps the next close at least 24 or 16 cycles
after the previous one, by the mode of the previous event's tag.

Words at edges up to C + 2 see their event as not yet closed: the close takes effect in the builders three edges after
the port edge C, because a port word reaches the slot table two edges after it is sampled. A header at edge W sees the
slot as free once the readout has finished the slot, from internal edge G + R + 1 on (see Core schedule).

During a mode switch window every slot with an open packet, and every slot that accepts a header, is marked, and the mark
is carried in the event's tag as a protocol error. Each builder also notes that its open packet was open in a window,
because only there may a header of another event end an accepted packet.

Core schedule
-------------

All edges below are ``core_clk`` edges on one scale with the port edges of ``interface.rst``. The reference model follows
this schedule exactly, and the RTL must meet it to the cycle, because the search budget, and so the truncation of a
search under backlog, depends on it.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - event complete (port)
     - T (last trailer's edge, or W_first + timeout)
   * - completion registered in close control
     - T + 3
   * - close (port reference), spacing rule applied
     - C = max(T, C_prev + S_prev)
   * - close registered, event in the close queue marked closed
     - C + 3
   * - readout grant
     - G, the first edge that meets every condition below
   * - address of hit k (0 <= k < R) at the buffers
     - G + 1 + k
   * - buffer output registered at the macro's pins
     - G + 3 + k
   * - hit k in the readout register at the clusterer's input
     - G + 4 + k
   * - last cluster of the event out of the clusterers
     - at most G + R + 5
   * - last cluster mapped
     - at most G + R + 6
   * - bank complete (last array write)
     - G + R + 7
   * - search cycles j = 1 .. N registered
     - S + j, with S = max(G + R + 7, S_prev + N_prev)
   * - projection, compares, decision of the pair of cycle j
     - S + j + 1, S + j + 2, S + j + 3
   * - record taken by the output memories (write edge)
     - S + j + 6 at the latest
   * - read address of record i taken by the output memories
     - C + 70 + i
   * - record i of the event at the port
     - C + 72 + i

R is the number of read cycles, the largest hit count of the six planes for the event, and at least 1. Events are
loaded alternately into bank 0 and bank 1, in the order of their grants.

The readout grant G of the next closed event in the queue is the first edge at which all hold:

1. G >= C + 4 (the event has closed);
2. G >= G_prev + R_prev (the readout has issued every address of the previous event);
3. the bank that the event will fill can be claimed. A bank can be claimed when the event last loaded into it has
   started its search (S_b <= G) and either its search has ended (S_b + N_b <= G) or G >= S_b + B_b - 4.

Rule 3 lets the readout start while the bank is still being searched, because the first array write comes no earlier
than G + 8 and the last compare that reads the bank is at S_b + N_b + 2. Without it the two banks hold an event for the
whole load and search (25 + 24 + 2 cycles in fast mode), which is more than two event periods.

The search budget of an event is

   B = min(MB, C + 63 - S)

where MB is 24 in fast mode and 16 in slow mode, by the event's tag. C + 63 - S is the last cycle whose record can still be
written before the output buffer reads it for release at C + 72 (write taken at S + j + 6, one edge before the read
address of record 0 is taken at C + 70). If
B <= 0 the event is not searched (N = 0). The search loop is::

   while true:
       if no marked y2 entry is left:
           if the seed queue is empty:            end (normal)
           if seeds taken == seed cap:             end (truncated)
           if cycles == B:                         end (truncated)
           take the next seed, mark its y2 matches; seeds taken += 1; cycles += 1
       else:
           if pairs taken == pair cap:             end (truncated)
           if cycles == B:                         end (truncated)
           issue the lowest marked entry with the seed as a pair; clear it; pairs taken += 1; cycles += 1

N is the final cycle count. An event with no seed takes no cycle.

Budgets, worked through
~~~~~~~~~~~~~~~~~~~~~~~

In sustained fast traffic with 16 hits per plane and events closing every 24 cycles, the grant is at C + 4, the bank is
complete at C + 27 and the search runs from C + 28 to at most C + 51. The last record is written by C + 57 and could
leave at C + 60, which is the unpadded close-to-output path (the limit is 63). The output buffer pads it to 72. The bank
is claimed by the event after next at S + 20, which is before its grant at C + 52. So the search engine is the bottleneck
at one event per 24 cycles, with B = 24 for every event.

In slow mode with 12 hits per plane, the grant is at C + 4, the bank is complete at C + 23, the search runs to C + 39,
and the next grant but one (C + 36) finds the bank claimable (S + 16 - 4 = C + 35). One event per 16 cycles is sustained.

With 16 hits per plane in slow mode, which the outer stations never send (and which a plane can't even send in 16 cycles,
so the testbench lets five planes run ahead and paces the events with x3), the claim rule delays every second grant by three more
cycles than the one before, the search starts later and later, and B falls below 16 after about fourteen events. Searches are then
truncated and flagged, and records still leave at C + 72. The deadline test of the testbench uses this case.

Clustering and mapping
----------------------

The readout presents hit k of every plane whose count exceeds k, with a last marker on each plane's last hit. A
clusterer keeps one run (chip, column, first row, last row). A hit with the same chip and column and a row one above the
last row extends the run. Any other hit sends out the run and starts a new one, and the last hit sends out the run that it
ends one cycle later. The cluster's row is (first + last) / 2 rounded down, and its size tag is the run length minus one,
at most 3.

A mapper adds ``OFFSET_X[plane][chip column]`` to the pixel column and ``OFFSET_Y[plane][chip row]`` to the pixel row,
both in 12 bits. One cycle covers a 16-way select of a 12-bit offset and a 12-bit add.

A detector plane of about 10 cm x 10 cm holds 16 x 180-pixel chips in columns of 50 um and rows of 400 um, so one offset
per chip column and one per chip row (32 x 12 bits per plane) cover a grid of up to 16 x 16 chips, where a full per-chip
table would need 25,000 flops.

Search engine
-------------

The engine has two banks. Each bank holds a seed queue of 16 entries (y1 clusters inside a seed region, x, y and size
tag) and five comparator arrays of ARRAY_DEPTH entries (y2, y3, x1, x2, x3; x, y, valid, and the size tag for y2).
Loading clears the bank's valid bits at its first write. The search loop runs on one bank while the other is loaded.

A seed cycle pops the seed register and registers the y2 match vector, every y2 entry compared with the seed in both
coordinates against ``WIN_PAIR``. A pair cycle selects the lowest set bit of the match vector, sends the seed and that y2
entry down the pair pipeline with the bank select, and clears the bit. These are the two loops of the design that can't
be pipelined: the seed register fans out to every y2 comparator, and the priority select must return the next match
within one cycle. Both are kept to one compare or one priority encode of ARRAY_DEPTH bits between registers.

The pair pipeline never feeds back. Projection registers p = 2 * y2 - seed per coordinate in 14-bit signed form. The next
stage compares every y3 entry with p against ``WIN_Y3`` and the x1, x2 and x3 arrays with the seed, the y2 hit and p against
``WIN_X``, and registers the match vectors. The last stage reduces them to "y3 found" and the count of x planes, and keeps
the pair when y3 is found and at least two x planes count. Each pair carries its bank select, and a bank is released two
cycles after its last pair has been issued.

The arrays load through clock gates, one per array and bank, enabled only while that array takes a cluster, and the gate
cells sit as leaf drivers of their registers.

Output buffer
-------------

The formatter writes each kept pair's record into the two 256x32 memories at the next address of a ring of 256. A release
queue of eight entries holds each event's close edge C, first address, record count and event flags. The release logic
registers the read address of record i at C + 69 + i, the memories take it at C + 70 + i, their outputs are registered at
their pins at C + 71 + i, and the ports are driven from the output registers at C + 72 + i, with bit 0 set on the event's
last record. At most 24 records of one event
are in flight and the closes are at least 16 cycles apart, so at most about 92 of the 256 places are in use.

The error flags reach the same output registers: the builders' word flags and the close queue overflow arrive three
edges after their cause and leave at cause + 4, the event flags leave with the event's release at C + 72, and
``ERR_MASK`` is applied in that last register, and the flags of the same edge after the mask set ``ERR_STATUS``: a
masked cause leaves the status as it is (release 1.1; in release 1.0 the flags before the mask set it).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``clk_bx3``
     - chip clock generator, west pin
     - 8.3167 ns
     - fast mode source of ``core_clk``, and the mux's own fast-side flops
   * - ``clk_bx2``
     - chip clock generator, west pin
     - 12.475 ns
     - slow mode source of ``core_clk``, and the mux's own slow-side flops
   * - ``core_clk``
     - output of the clock mux's OR3
     - that of its source
     - every core flop and all eight memories
   * - ``pclk``
     - control fabric, north pin
     - 20 ns
     - APB interface, through a test mux
   * - ``scan_clk``
     - test controller, south pin
     - 40 ns
     - scan shift of every scanned flop

``tsf_clock_mux`` sits next to the west clock pins. It has one clock gate per source and one OR3 whose output is the root
of the single core tree. The fast gate's enable is the mode request synchronized in the ``clk_bx3`` domain and interlocked
with the slow side's enable, itself synchronized into ``clk_bx3``; the slow gate's likewise. The third OR input is
``scan_clk`` through its own gate, enabled by ``test_mode``, which also holds both source enables off, so there is no
separate test mux. The gate cells hold their output low while disabled, so ``core_clk`` rests low during a switch.

The mode in use (the slow gate's enable) is synchronized back into ``core_clk`` for ``STATUS`` and the event tags. It
changes at the second edge of the new clock, and the switch window's last edge is the seventeenth. The mux flops reset
with ``rst_n`` to fast mode. They are not scanned.

The tree is built once: a trunk of large buffers on Metal5 with double spacing from the mux to the centre of the die, then
a balanced tree of fanout 8 at most (the Liberty limit), whose top levels also use the double-spaced rule. Insertion
delay from the clock pin must stay within 2.7 ns at the slow corner with the late derate in both functional modes, and
skew within 0.6 ns over all sinks, memories included.

The memories are not on that tree. Each has a branch of its own: trunk-sized buffers from the trunk span nearest to it
(at most 350 um apart) to a driver beside its clock pins, which drives ``A_CLK`` and ``B_CLK``. A branch alone brings its
memory 1.1 to 1.8 ns after the clock pin, well ahead of the registers. Delay cells and buffers, largest first, are then
put in front of the driver until the memory is clocked 0.25 ns ahead of the mean clock of the registers that drive its
inputs or take its outputs. That lead makes the read data leave early and keeps hold at the memory inputs, which are
launched by registers clocked later. A memory is never clocked more than 0.5 ns before the latest register, so that
the spread over all sinks stays within the 0.6 ns limit (``CTS_MEMORY_LEAD`` and ``CTS_MEMORY_SPREAD``).

.. list-table:: Insertion budget per segment (slow corner, late derate)
   :header-rows: 1

   * - segment
     - budget
   * - input pin, buffer, clock gate and OR3
     - 0.7 ns
   * - trunk to the die centre (about 1.3 mm on Metal5)
     - 0.8 ns
   * - balanced tree to the leaves, array clock gates included
     - 1.0 ns
   * - margin
     - 0.2 ns

Resets
------

``rst_n`` is synchronized by ``tsf_reset_sync`` into ``core_clk`` (and, inside the clock mux, into each source's
domain): asserted at once, released after two edges. Every other core flop resets synchronously from the synchronized
reset, so scan shift is never disturbed by a reset flop, except the APB crossing's registers below, which have no
reset. ``presetn`` is synchronized into the ``pclk`` domain likewise.

The APB side keeps a core-in-reset flag. ``rst_n`` sets it at once through an asynchronous set; it clears when the
synchronized core reset, passed through a ``pclk`` synchronizer, shows the core out of reset. The flag itself passes
through a second two-flop ``pclk`` synchronizer before any request, ready or error logic reads it, so every flop of the
APB side sees its rise in the same cycle, and a short reset pulse is still caught by the asynchronous set. A request open
when the synchronized flag rises is withdrawn and the transfer completes with ``apb_slverr``.

The flag reaches the APB side two or three ``pclk`` edges after ``rst_n`` falls, so a request can still be raised in that
time, and a short reset can be over before the request reaches the core. After each reset the core therefore takes no
request until it has seen the synchronized flag, passed through a third two-flop synchronizer into ``core_clk``, rise and
fall again. By then the APB side has withdrawn every request raised before it saw the reset. The core also ignores a
request that was already high when its reset ended, until it has gone low.

The handshake's own registers keep their values through either reset, so that neither reset changes a signal while the
other side may sample it. In the core the request synchronizer runs through reset, the acknowledge falls only once the
request is seen low, and the read data and error change only when a request is taken. On the APB side the held
address, data and direction change only when the next request is raised, so a request that ``presetn`` drops while the
core may still take it is taken as it was issued. The transfers' outcomes under each reset are given in the interface
(Resets).

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - ``pclk``
     - ``core_clk``
     - request level
     - two-flop synchronizer; address, data and direction held stable while it is high
   * - ``core_clk``
     - ``pclk``
     - acknowledge level
     - two-flop synchronizer; read data held stable while it is high
   * - ``pclk``
     - ``core_clk``
     - core-in-reset flag, as the APB side sees it
     - two-flop synchronizer
   * - ``core_clk``
     - ``clk_bx3``, ``clk_bx2``
     - mode request
     - two-flop synchronizer in each domain
   * - ``clk_bx3``, ``clk_bx2``
     - each other
     - enable state (interlock)
     - two-flop synchronizer
   * - ``clk_bx2``
     - ``core_clk``
     - mode in use
     - two-flop synchronizer
   * - ``rst_n``, ``presetn``
     - every domain
     - reset
     - reset synchronizer; core-in-reset flag as above

Each crossing is bounded in the constraints by ``set_max_delay`` of one destination period, with the hold check removed.

Scan
----

Every flop except those of the clock mux and the reset synchronizers is replaced by its scan twin and stitched into 16
chains of about equal length by location, the ``pclk`` domain on chains of its own. No chain ends on a synchronizer's
first stage. ``scan_en`` has its own buffer tree. The memories' enables are held off while ``scan_en`` is high, so a
shift leaves them alone. The array clock gates have a test enable tied to ``scan_en``.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - stream load
     - 18 words per 24 cycles
     - header, 16 hits and trailer per plane per event
   * - event buffer
     - 32 slots x 16 hits
     - one 512x32 memory per plane, slot = event[7:3]
   * - comparator state
     - 5 x 2 x ARRAY_DEPTH x 24 bits
     - five arrays, two banks, 12-bit x and y (about 2,400 flops at depth 10)
   * - output buffer depth in use
     - about 92 of 256
     - 24 records per event, at most four events between write and release
   * - fast-mode path, close to last record ready
     - 60 cycles
     - 4 + 23 + 24 + 9, against a limit of 63
   * - SRAM read slack, 512x32
     - about 1 ns
     - 6.6 ns clock-to-output against 8.32 ns, with the flop at the pin and the early memory clock
   * - search loop
     - about 4.4 ns
     - seed register fanout to ten 12-bit window compares and the match register
   * - core outline, releases 1.x
     - 2607.84 x 1629.18 um
     - 52% of (962,682 + 157,722 + 1,096,434) um2 at 1.6:1, below
   * - core outline, release 2.0
     - 2334.72 x 1459.08 um
     - 65% of the same sum at 1.6:1: 386 rows and 4,864 sites, 65.08%
   * - die, release 2.0
     - 2363.52 x 1489.32 um, 3,520,038 um2
     - core plus 14.40 um and 15.12 um on each side, 1.587:1, 19.5% less than 1.x

Floorplan
---------

Releases 1.x
~~~~~~~~~~~~

The outline is derived from the first synthesis: core area = (standard-cell area with scan flops + 1,096,435 um2 of
memories) / 0.52, with the width 1.6 times the height, long east to west. The six event buffers (685.49 x 219.77 um, pins
on Metal2 along one long edge, Metal1 to Metal4 blocked) form a north row of y1, y2, y3 (R0, pins facing south) and a south
row of x1, x2, x3 (MX, pins facing north), west to east, against the core edge. Between them runs a logic band along the
whole width. Each plane's builder, readout register, clusterer and mapper sit under its own buffer's pin edge, the search
engine in the middle of the band, and the formatter east of it. The two output buffers (702.83 x 136.97 um) sit back to
back at the east end of the band, the upper one MX with its pins facing north and the lower one R0 with its pins facing
south, each onto an open lane of the band. Record bits 63:32 leave from the north lane and bits 31:0 from the south lane
on the east edge, with ``err_flags`` beside them. Hit pins are on the west edge within the band, y planes above x planes.
APB pins use the north edge where the north row leaves it free, scan pins the south edge likewise. Channels between
memories are at least 40 um, with soft blockages over their mouths.

The power grid uses Metal1 followpins and TopMetal1 vertical straps (4 um wide, every 75.6 um), which carry the
block's power pins. Metal5 horizontal straps (2 um every 15 um) are placed only over the memories, across their Metal4
supply pins. Over the standard cells the followpins are joined to TopMetal1 by via stacks, which keeps Metal5 free for
signals and the clock trunk. The static drop is 0.04% of the supply without Metal5 straps there (run signoff-05).
TopMetal2 is left to the chip. Signals and clocks route on Metal1 to Metal5.

Spare cells are kept for metal-only changes. After global placement, the core is cut into 10 x 6 bins, and 100 spare
groups are shared out over the bins in proportion to each bin's cell area, each group placed at the centre of its share
of the bin's cells. A group holds four inverters, two NAND2, two NOR2, an AOI21, an OAI21 and a 2:1 mux, and every
second group a scan flop. Their inputs are tied to tie cells of the same group (at most eight pins each), and their
outputs are open. A spare flop has its clock, data and scan inputs tied low and its reset tied high, so it is neither a
clock sink nor on a scan chain.

.. list-table:: Spare cells
   :header-rows: 1

   * - cell
     - count
   * - ``sg13g2_inv_2``
     - 400
   * - ``sg13g2_nand2_2``
     - 200
   * - ``sg13g2_nor2_2``
     - 200
   * - ``sg13g2_a21oi_2``
     - 100
   * - ``sg13g2_o21ai_1``
     - 100
   * - ``sg13g2_mux2_2``
     - 100
   * - ``sg13g2_sdfrbpq_1``
     - 50
   * - ``sg13g2_tielo`` and ``sg13g2_tiehi``
     - 350 and 50

The 1,550 cells take 17,690 um2, 1.54% of the placed logic area. Their instance names start with ``spare_``. The
utilization check judges the placed design without them and reports both figures.

Release 2.0
~~~~~~~~~~~

Release 2.0 is the same slice in a smaller outline for the chip's next floorplan, with 1.2's function and netlist. Its
first synthesis gives the same cells as 1.2's (962,682 um2, 157,722 um2 more with scan flops, and 1,096,434 um2 of
memories), so at 65% the core takes 3,410,521 um2. At 1.6:1 that is 1460.0 um high, rounded to 386 rows (1459.08 um),
and 2334.72 um wide (4,864 sites). Utilization comes out at 65.08%. With the 1.x margins the die is 2363.52 x
1489.32 um, 3,520,038 um2 against the goal of at most 3,600,000 um2 (``die_area_um2`` in ``signoff/tsf_slice.toml``).
``make check-floorplan`` and ``make utilization`` hold the placed design to 65% at 1.6:1.

The memories keep their rows, orientations and pin edges: y1, y2 and y3 against the north core edge (R0, pins facing
south), x1, x2 and x3 against the south edge (MX, pins facing north), 40 um channels with soft blockages over their
mouths, and 10 um halos. The rows still start at the west core edge and end at x = 2151.41 um, which leaves 198 um of
free edge east of them, north and south. The logic band runs from y = 234.89 to 1254.43 um, 1019.5 um high against
1189.6 um in 1.x. The output buffers stay back to back at the east end of the band (x = 1646.29 to 2349.12 um), the
upper one from y = 754.66 to 891.63 um (MX, pins north) and the lower one from 597.69 to 734.66 um (R0, pins south),
so each still faces a lane of 363 um to the memory row.

.. list-table:: Room for the standard cells
   :header-rows: 1

   * - area
     - 1.x
     - 2.0
   * - logic band between the memory halos, whole width
     - 3,050,240 um2
     - 2,333,646 um2
   * - less the output buffers and their halos
     - 226,925 um2
     - 226,925 um2
   * - room for cells
     - 2,823,315 um2
     - 2,106,721 um2
   * - mean density, release 1.2's placed cells and spares (1,188,628 um2)
     - 42.1%
     - 56.4%
   * - mean density, release 1.2's routed cells and spares (1,305,063 um2)
     - 46.2%
     - 61.9%

The free corners east of the memory rows (about 79,000 um2 in 2.0) are left out, because the placer used only 3% of
them in 1.2. The output buffers now reach x = 1636.29 um with their halo, so the two lanes beside them (342.8 um high
between halos) hold 488,716 um2 against 929,420 um2 east of the same line in 1.x. That is where 1.2 placed most of the
search engine (design review F4). The placer's target density stays at 0.60, and the first 2.0 placement decides
whether it holds (run place-02): global placement reports a least feasible density of 0.529, the lanes end at 55.0%
and 56.1% of cell area against 53.8% in the band west of them, and the global route ends with no overflow.

The pins keep their edges, layers and order along each edge (``scripts/plan_pins.py`` writes
``flow/tsf_slice_2p0.pins`` from release 1.2's footprint, and ``flow/floorplan.tcl`` places them from it). The hit
streams, clocks and ``rst_n`` keep their share of the band, so each plane's pins stay level with its builder: every
west pin moves to 0.857 of its height above the band's floor. The records and error flags keep their distance from the
output buffers' lanes, so every east pin moves down with the band's middle, by 85 um. The APB pins (83, with ``pclk``
and ``presetn``) and the scan and test pins (35) share the free north and south edge east of the memory rows, from
x = 2161.92 to 2339.52 um, in their order and at least two tracks apart. Since most of them already sat two tracks
apart in 1.x, 73 north pins and 32 south pins keep their 1.x places and the last groups move to the die's corner
(apb_addr[0] and its neighbours at 2330.88 to 2339.52 um). The 2.0 footprint (``flow/tsf_slice_2p0.footprint``) was
frozen from the LEF abstract of the first placed layout, before any routing, and ``make footprint`` holds the LEF to
it and checks the order and layers of the pins along each edge against 1.2's.

The TopMetal1 straps keep their width (4 um) and pitch (75.6 um), so 31 pairs fit the narrower core. Their offset is
derived so that 12.46 um is left beside the outer straps at both edges (``PDN_STRAP_OFFSET`` 14.46 um, the first VSS
strap centred 14.46 um from the west core edge and each VDD strap half a pitch east of its VSS strap). The Metal5
straps over the memories are unchanged. The same supply current (about 51 mA at 61.5 mW) now flows in 19.5% less area,
and with the same strap pitch the followpins carry 1.24 times the current density, so the static drop is expected near
0.07% of the supply (1.2: 0.053%), against the limit of 3%.

The trunk from the clock mux to the die centre is 1157 um long against 1300 um in 1.x, and keeps four buf_16 stages
350 um apart. Three stages 390 um apart were tried and brought the latest register 0.02 ns later, because each
remaining stage then drives a longer span and more branches (run cts-04). The mux's OR3 now drives the first trunk
buffer alone. In 1.x the branches of the two west memories were tapped on the trunk's first span, which lay on the
OR3's output in the first 2.0 tree: their load slowed its edge to 0.57 ns and made every register about 0.37 ns later
through the OR3 and the first trunk buffer (latest register 2.914 against 2.575 ns). Each clock gate's own cell now drives the first leaf of its registers, placed in its middle like
the copies, so no gate is clocked without a load (``make clock-tree`` counts them, and release 1.2's layout has 145).
With these, the plan expects the latest register at about 2.58 ns on estimates at the tree stage with no register clock
path sized to the aim of 2.62 ns, and about 2.5 to 2.6 ns with extracted parasitics, with skew near 0.5 ns, which the
memories' spread rule bounds. The routed 2.0 layout measured 2.509 and 2.511 ns with skew 0.507 ns on the flow's own
extraction (run route-02), and 2.592 ns in both modes with skew 0.545 ns on the sign-off's parasitics (run
signoff-13), 108 ps inside the limit against 39 ps in 1.2. Release 2.1's layout, with the same tree plan, measured
2.554 and 2.566 ns with skew 0.534 ns (run signoff-15).

The APB, scan and mux clocks get a tree call of their own. The insertion of ``pclk`` is set by the spread of the 84
APB registers more than by the buffer sizes: they lie over 368 x 499 um in 1.1 (0.90 ns), 720 x 764 um in 1.2
(1.12 ns) and about 950 x 770 um in 2.0, because the configuration block draws them towards the core. On the first 2.0
placement the tree builder's own choice gave 1.10 ns at the tree stage, a tree of buf_2 to buf_8 alone 1.29 ns and a
hand-built tree of buf_4 leaves under buf_8 and buf_16 cells 1.56 ns (run cts-04), so the builder keeps choosing the
cells. On the routed 2.0 layout the APB registers are clocked 0.93 ns after ``pclk`` on average (1.04 ns in 1.2,
sign-off ``clocks``). On release 2.1's layout they lie over about 839 x 609 um and are clocked 1.17 ns after ``pclk``
(run signoff-15), so there the spread alone does not set the delay. The cause of that rise has not been analysed, and
it stays well inside the limit.

Spare cells keep their groups and bins: 100 groups over 10 x 6 bins, now 233.5 x 243.2 um each.
