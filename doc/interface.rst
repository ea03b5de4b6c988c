Sitkan-TSF slice interface
==========================

This page gives everything that can be seen at the ports and registers of ``tsf_slice``, in enough detail to write a
testbench from it. The internal schedule that decides when a search is cut short is in the specification
(``specification.rst``, section Core schedule). Numbers in this page are exact unless a range is given.

Cycles and edges
----------------

All hit, segment and error ports are timed by ``core_clk``, the clock at the output of the slice's clock mux, which is
``clk_bx3`` in fast mode and ``clk_bx2`` in slow mode. We number its rising edges. A word "at edge W" is a word whose
``hit_*_valid`` is high when rising edge W samples it into the slice's input register. An output "at edge E" is one
that the slice's output register takes at edge E and drives from then until edge E + 1, so a register outside the slice
samples it at E + 1. A latency of N cycles from an input at W means an output at W + N: the output register changes N
edges after the input register took the word.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge of die
     - clock
     - function
   * - ``hit_y1_valid``, ``hit_y1_data[31:0]``, likewise ``y2``, ``y3``, ``x1``, ``x2``, ``x3``
     - in
     - west
     - core_clk
     - one valid-only word stream per detector plane
   * - ``seg_valid``, ``seg_data[63:0]``
     - out
     - east
     - core_clk
     - segment records, one per cycle while ``seg_valid`` is high
   * - ``err_flags[7:0]``
     - out
     - east
     - core_clk
     - error pulses, one cycle each
   * - ``clk_bx3``, ``clk_bx2``
     - in
     - west
     -
     - 120.24 MHz and 80.16 MHz from the chip clock generator
   * - ``rst_n``
     - in
     - west
     - asynchronous
     - core reset, active low
   * - ``pclk``, ``presetn``
     - in
     - north
     -
     - APB clock (50 MHz) and APB reset, active low, asynchronous
   * - ``apb_addr[11:0]``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata[31:0]``
     - in
     - north
     - pclk
     - APB3 requester signals
   * - ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - out
     - north
     - pclk
     - APB3 completer signals
   * - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - in
     - south
     - scan_clk
     - scan shift; ``test_mode`` is 0 in functional use
   * - ``scan_out[15:0]``
     - out
     - south
     - scan_clk
     - scan chain outputs; 0 while ``test_mode`` is low

Planes are numbered 0 to 5 in the order y1, y2, y3, x1, x2, x3 wherever a register or a field needs a plane index.

Hit stream words
----------------

Each plane sends packets, one per event, of a header, up to 16 hits and a trailer, following the packet structure of the
Pixel Trigger System specifications, sections Pixel Processor and Misc Notes (event number, chip identification and
status in the header; row, column and amplitude in each hit; a time tag in every message). A plane may pause between
words, and packets of different planes are independent. Bits 31 and 30 give the word type.

.. list-table::
   :header-rows: 1

   * - word
     - [31:30]
     - fields
   * - header
     - ``01``
     - [29:22] event number, [21:16] status (not used by the slice), [15:0] not used
   * - hit
     - ``00``
     - [29:24] time tag (event number bits 5:0), [23:20] chip row, [19:16] chip column, [15:8] pixel column (0 to 179),
       [7:4] pixel row (0 to 15), [3:0] amplitude (not used by the slice)
   * - trailer
     - ``11``
     - [29:22] event number, [21:0] not used
   * - reserved
     - ``10``
     - a protocol error wherever it appears

The chip field is {chip row, chip column} on a grid of up to 16 x 16 chips per plane. Pixel chips have 16 rows and 180
columns, and rows are the long pixel dimension, so clusters form along rows within one column.

The chip deals events round-robin over its eight slices, so every event this slice takes has event number bits 2:0
equal to the programmed slice index. The event number bits 7:3 select one of 32 slots, which index the event buffers and
the close tables.

Packet rules
------------

A plane is idle until a header arrives. The header is checked in this order, and the first check that fails drops the
whole packet (the header, its hits and its trailer are discarded and nothing is stored):

1. Event bits 2:0 differ from ``SLICE.index``: protocol error.
2. The slot holds another event number that is open, complete or waiting for readout: slot overrun (flag 2).
3. The slot holds this event number and it is closed, or the slot is free and marked as last closed with this event
   number: late packet (flag 2).
4. This plane has already sent its trailer for this event: protocol error.

Because the slot is event[7:3] and event[2:0] is fixed, each slot only ever sees one event number, which comes back
every 32 events of this slice. The last-closed mark of slot s therefore lasts only until slot s XOR 16, half a turn
ahead, opens. It is set when the event closes or is discarded (at C + 3, or T + 3 for a discard), unless a header at an
edge up to C + 1 (T + 1) has opened slot s XOR 16 since slot s opened. A header opening slot s XOR 16 at edge W clears
it, and headers from edge W + 2 on no longer see it. A late packet is thus recognised for about 16 event periods after
its event closed, and a close held back by the spacing or a backlog past the partner's opening leaves no mark. For the
same reason a slot overrun by an event 256 numbers later can't be told from a late or extra packet; rule 2 catches only
a header of another number, which follows a change of ``SLICE``. ``TIMEOUT`` must stay below 256 cycles (half a turn in
slow mode) so that no event holds its slot when its number comes round again. Every value below 256 is usable in both
modes.

A dropped packet's hits and trailer are dropped without further flags, and its trailer or the plane's next header ends
it.

Otherwise the packet is accepted. The first accepted header of an event opens the slot, and its edge starts the
event's timeout. Each hit of an accepted packet is stored when its time tag equals the header's event bits 5:0 and
fewer than 16 hits of this plane are stored for the event; a hit with another tag is dropped with a time tag mismatch
(flag 0) whether or not 16 hits are stored, and a hit with the right tag beyond the sixteenth is dropped with a hit
overflow (flag 1). The trailer ends the packet and marks the plane done for the event. A trailer whose event number
differs from the header's raises a protocol error, still ends the packet and marks the plane done for the header's
event.

Out of sequence, each of these raises a protocol error and is dropped: a hit or trailer while the plane is idle, a header
while an accepted packet is open (the open packet goes on), and a reserved word anywhere.

Two kinds of open packet end at a header instead, without a flag and without marking the plane done: a dropped packet
(refused at its header, or cut off by its event's close), and an accepted packet that was open at an edge of a mode
switch window when the header carries another event number, since its trailer may have been lost in the clock stop.
The header is then checked as the first word of a new packet. An event whose packet ended this way lacks that plane's
trailer, so it completes by its timeout.

If the event is closed while a plane's packet for it is still open, that plane drops the rest of the packet, trailer
included, without storing anything or marking the plane done, and the event carries a slot overrun flag (flag 2) with its
results.

Closing an event
----------------

An event is complete at edge T, which is:

- the edge of the last of the six trailers, when all six planes have marked it done, or
- W_first + ``TIMEOUT.cycles``, where W_first is the edge of its first accepted header, if that comes first. The event
  then carries the timeout flag (flag 3). A last trailer at exactly that edge completes the event without flag 3.
  ``TIMEOUT`` is taken when the event opens.

Complete events wait in a close queue of eight entries in order of completion. Events that complete at the same edge
enter in order of slot number, lowest first. The close edge of each event is

   C = max(T, C_prev + S_prev)

where C_prev is the close edge of the event closed before it and S_prev is 24 if that event closed in fast mode and 16
if in slow mode. So two events never close less than one event period apart, and their records never meet on the output.
An event that completes while eight events are queued (complete and not yet taken by the readout at edge T; one taken
after T still counts) is discarded: its slot is freed from edge T + 3 with this event as its last closed, it has no records,
packets still open for it are dropped without further flag, and the close queue overflow flag (flag 6) rises at T + 4.

At its close an event is given a tag with the current mode (fast or slow), which fixes its search budget (24 or 16 cycles),
its seed and pair caps (``CAPS_FAST`` or ``CAPS_SLOW`` as they stand at that edge) and the spacing above. Events keep
this tag if the mode changes later.

Records and latency
-------------------

The records of an event leave on ``seg_data`` at edges C + 72, C + 73 and so on, one per edge with ``seg_valid`` high,
with no gap, in the order in which the search found them. This holds in both modes and across mode switches. An event
with no segment sends nothing. Between records ``seg_valid`` is low and ``seg_data`` is 0.

.. list-table:: Segment record
   :header-rows: 1

   * - bits
     - field
   * - [63:56]
     - event number
   * - [55:44]
     - seed x (plane y1)
   * - [43:32]
     - seed y
   * - [31:20]
     - y2 hit x
   * - [19:8]
     - y2 hit y
   * - [7:6]
     - seed cluster size tag
   * - [5:4]
     - y2 cluster size tag
   * - [3:1]
     - x planes that confirm the segment (bit 1 x1, bit 2 x2, bit 3 x3), at least two set
   * - [0]
     - last record of the event

Processing
----------

Each event is processed as the specification describes (sections Clusterer, Mapper and Search engine). In short:

1. Each plane's stored hits are read in the order they arrived. A run of hits in consecutive stored hits with the same chip,
   the same column and rows increasing by exactly 1 becomes one cluster at row (first + last) / 2, rounded down, with a
   size tag of 0, 1 or 2 for runs of 1, 2 or 3 hits and 3 for longer runs.
2. Each cluster is mapped to plane coordinates: x = ``OFFSET_X[plane][chip column]`` + pixel column and
   y = ``OFFSET_Y[plane][chip row]`` + pixel row, in 12 bits, wrapping modulo 4096.
3. y1 clusters inside a seed region become seeds, in arrival order, at most 16. A seed region is the inner box
   (``SEED_INNER_X`` and ``SEED_INNER_Y``, bounds included) or everything outside the outer box (``SEED_OUTER_X`` and
   ``SEED_OUTER_Y``, bounds belong to the box, so a point on them is a seed only if it lies in the inner box).
4. The first ARRAY_DEPTH clusters of y2, y3, x1, x2 and x3 are loaded into the comparator arrays (ARRAY_DEPTH is 8).
   Any further cluster of those planes is dropped and the event carries the array overflow flag (flag 4).
5. The search takes seeds in order. For each seed it marks every y2 entry with |x2 - xs| <= ``WIN_PAIR.x`` and
   |y2 - ys| <= ``WIN_PAIR.y``, then takes the marked entries in index order, one pair per cycle. A seed takes one cycle
   and a pair one cycle.
6. For each pair the projection into y3 is p = 2 * (y2 hit) - seed, per coordinate, without wrapping. The pair is
   confirmed in y3 if some y3 entry lies within ``WIN_Y3`` of p, and x plane k counts if some xk entry lies within
   ``WIN_X`` of its reference: the seed for x1, the y2 hit for x2 and p for x3. A pair with a y3 match and at least two
   x planes gives a record.
7. The search ends when no seed and no marked entry is left (normal end) or when it would exceed a limit: the seed cap,
   the pair cap or the cycle budget of the specification's core schedule. Ending at a limit with work left raises the
   search truncated flag (flag 5). A cap of 0 allows no seed or no pair.

All differences are taken on the unsigned 12-bit values (or the 14-bit signed projection) without wrapping.

Error flags
-----------

``err_flags[k]`` is high for one cycle per cause, and several causes of one flag at one edge give a single pulse. Bit k of
``ERR_MASK`` set to 1 keeps flag k low at the port. ``ERR_STATUS[k]`` is set at the edge at which flag k reaches the port
and stays set until cleared, but only where that edge finds ``ERR_MASK[k]`` at 0, so exactly when ``err_flags[k]``
pulses. A masked cause changes nothing that software can see. The mask that counts is the one in force before that
edge: a write to ``ERR_MASK`` taken at the same edge as a flag decides neither the pulse nor the status bit of that
flag, and acts from the next edge on. For example, with ``ERR_MASK`` at 0x01, a time tag mismatch leaves
``err_flags[0]`` low and ``ERR_STATUS[0]`` clear, while a protocol error at the same edge pulses ``err_flags[7]`` and
sets ``ERR_STATUS[7]``.

In release 1.0, ``ERR_STATUS`` recorded every cause, masked or not, at the edge at which the flag reached the port,
until cleared. ``ERR_MASK`` acted on ``err_flags`` alone.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - cause
     - edge
   * - 0
     - time tag mismatch
     - hit whose tag is not the header's event bits 5:0
     - W + 4
   * - 1
     - hit overflow
     - seventeenth and later hits of a plane in one event
     - W + 4
   * - 2
     - slot overrun or late packet
     - header rejected by rule 2 or 3; or the event closed with a packet still open
     - W + 4 for a header; C + 72 for the event
   * - 3
     - timeout close
     - the event completed by its timeout
     - C + 72
   * - 4
     - array overflow
     - more than ARRAY_DEPTH clusters in y2, y3, x1, x2 or x3
     - C + 72
   * - 5
     - search truncated
     - the search ended at a cap or its budget with work left
     - C + 72
   * - 6
     - close queue overflow
     - event discarded because the close queue was full
     - T + 4
   * - 7
     - protocol error
     - header for another slice, word out of sequence, reserved word, trailer with another event number, second
       packet from one plane; or the event had a packet open during a mode switch window
     - W + 4 for a word; C + 72 for the event

Registers
---------

The registers live in the core clock domain and are reached over APB3 from ``pclk`` through one request and
acknowledge crossing. Addresses are byte addresses; bits 1:0 of ``apb_addr`` are ignored. Unused bits read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - R
     - 0x54534602
     - block identifier (0x54534601 in release 1.0)
   * - 0x004
     - ``MODE``
     - RW
     - 0
     - [0] mode request: 0 fast (``clk_bx3``), 1 slow (``clk_bx2``)
   * - 0x008
     - ``STATUS``
     - R
     - 0
     - [0] mode in use (the clock that drives the core), [1] switch window open
   * - 0x00C
     - ``SLICE``
     - RW
     - 0
     - [2:0] slice index
   * - 0x010
     - ``TIMEOUT``
     - RW
     - 200
     - [8:0] cycles from the first header to a timeout close (0 acts as 1); keep below 256
   * - 0x014
     - ``ERR_MASK``
     - RW
     - 0
     - [7:0] 1 keeps the flag low at the port
   * - 0x018
     - ``ERR_STATUS``
     - R, write 1 to clear
     - 0
     - [7:0] sticky flags, unmasked causes only (all causes in release 1.0)
   * - 0x020
     - ``WIN_PAIR``
     - RW
     - 0
     - [11:0] x window, [27:16] y window, seed to y2
   * - 0x024
     - ``WIN_Y3``
     - RW
     - 0
     - [11:0] x window, [27:16] y window, projection to y3
   * - 0x028
     - ``WIN_X``
     - RW
     - 0
     - [11:0] x window, [27:16] y window, x planes
   * - 0x030
     - ``SEED_INNER_X``
     - RW
     - 0
     - [11:0] low bound, [27:16] high bound
   * - 0x034
     - ``SEED_INNER_Y``
     - RW
     - 0
     - as above
   * - 0x038
     - ``SEED_OUTER_X``
     - RW
     - 0
     - as above
   * - 0x03C
     - ``SEED_OUTER_Y``
     - RW
     - 0
     - as above
   * - 0x040
     - ``CAPS_FAST``
     - RW
     - 0x1810
     - [4:0] seed cap, [12:8] pair cap
   * - 0x044
     - ``CAPS_SLOW``
     - RW
     - 0x100C
     - [4:0] seed cap, [12:8] pair cap
   * - 0x100 + 0x80 p + 4 i
     - ``OFFSET_X[p][i]``
     - RW
     - 0
     - [11:0] x offset of chip column i (0 to 15) of plane p
   * - 0x140 + 0x80 p + 4 i
     - ``OFFSET_Y[p][i]``
     - RW
     - 0
     - [11:0] y offset of chip row i (0 to 15) of plane p

Any other address completes with ``apb_slverr`` high and reads 0. A write to ``ID`` or ``STATUS`` is ignored and
completes without error.

APB timing
----------

The slice is an APB3 completer. A transfer's setup phase is the ``pclk`` cycle with ``apb_sel`` high and ``apb_enable``
low; its access phase follows with both high, and lasts until ``apb_ready`` is high. ``apb_rdata`` and ``apb_slverr`` are
valid in that last cycle only, and ``apb_rdata`` is 0 at other times. A register access waits while the request crosses
to the core and the acknowledge comes back, between 4 and 9 ``pclk`` cycles in the access phase, by the phase of the
two clocks (the longest for the first transfer after ``presetn``). When ``presetn`` cuts a ``MODE`` write that the core
has taken, the first transfer after the release waits until the core drops the abandoned acknowledge on the new clock,
at most 72.8 ns after the request fell (the longest clock stop, 47.8 ns from fast to slow, and two ``clk_bx2`` cycles).
The request falls at the first ``pclk`` edge after ``presetn`` falls, which for a pulse between two edges can be the
setup edge of that transfer, so its access phase lasts up to 11 cycles. Software must not change the address or data
during the access phase, as APB requires.

A write takes effect at one ``core_clk`` edge, the edge at which the core takes the request. Settings read during
processing (``SLICE``, ``TIMEOUT``, windows, seed regions, offsets, ``ERR_MASK``) are used as they stand at each cycle,
so an event whose words or search straddle that edge may be processed partly with the old and partly with the new value;
the order is free. Caps and the mode are taken at each event's close, as said above. Software changes settings while no
event is open to get exact results.

A write of 1 to an ``ERR_STATUS`` bit at the same edge as a new unmasked cause of that flag leaves the bit set. A
masked cause at that edge does not, so the bit is cleared. In release 1.0 any cause, masked or not, left the bit set.

Mode switch
-----------

A write to ``MODE`` that changes the request opens the switch window at the edge at which the core takes the write, and
``STATUS[1]`` reads 1. The clock mux then stops ``core_clk`` low, waits until the old source is off, and starts the new
one; ``core_clk`` never has a high or low phase shorter than half the fast period (4.158 ns). Counting the new clock's
``core_clk`` edges from 1, ``STATUS[0]`` and the mode given to a closing event change at edge 2 (an event whose close
edge C is edge 2 or later takes the new mode), and edge 17 is the last edge of the window: ``STATUS[1]`` reads 0 from
edge 18 on, and a header at edge 18 no longer counts as in the window.

The hit senders move to the new clock on their own schedule, which must lie inside the window. Words offered while
``core_clk`` is stopped are not sampled. Every event that has a packet open at any edge of the window, or accepts a
header in it, up to edge C + 2, carries the protocol error flag (flag 7) with its results, because words may have been lost or sampled
twice. An accepted packet counts as open from its header's edge through its trailer's edge, or through the edge before
the header that ends it; a rejected packet marks nothing. A plane whose trailer was lost in the stop starts its next
packet at its next header (Packet rules), so the loss stays with the old event. Nothing else changes: no reset is
needed, and the first event that closes after the window leaves at exactly C + 72 with correct records.

Resets
------

``rst_n`` resets the core domain: the event builders, close control, readout, clusterers, mappers, search engine,
output buffer control and every register of the register map, which returns the slice to fast mode. Its assertion acts at
once (asynchronously); its release is synchronized to ``core_clk``, which skips the first two ``core_clk`` edges after
the rise. Hit words are taken from the third ``clk_bx3`` edge after ``rst_n`` rises when the reset was taken in fast mode
or lasted at least 36 ns, and from the seventh at the latest in every case, because a reset taken in slow mode or in a
switch brings the clock mux back to ``clk_bx3`` through its interlock. Senders hold their words until then. Outputs
``seg_valid`` and ``err_flags`` are 0 from the first ``core_clk`` edge after ``rst_n`` falls (in slow mode the next
``clk_bx2`` edge) and keep the last edge's values until then. Records of events closed before the reset are lost, and
the memories keep stale contents that the reset makes unreachable.

While the core is in reset, and until its release has reached the APB side through two synchronizers (a few ``pclk``
cycles after the core's own release), every APB transfer completes in its first access cycle with ``apb_slverr`` high,
does nothing and reads 0. A transfer whose setup phase starts within three ``pclk`` edges after ``presetn`` is released
while ``rst_n`` is low ends the same way after up to 4 access cycles, because the APB side learns the core's state only
then. A transfer that the core has not taken when ``rst_n`` falls ends with ``apb_slverr`` and does nothing, however
short the reset: after each reset the core takes no request until the APB side has seen that reset. A transfer that the
core took before ``rst_n`` fell has had its effect. It completes normally if its acknowledge reaches the APB side before
the reset does (it can, up to three ``pclk`` edges after the fall), a read then returning the value that the core read,
and otherwise with ``apb_slverr`` and 0. The reset then returns the registers to their reset values. The first
transfer whose setup phase follows the release on the APB side completes normally; one that starts before it may
still end with ``apb_slverr``.

A reset taken during a mode switch, while ``core_clk`` is stopped, acts as any other ``rst_n``: the clock mux returns to
the fast clock, and the core's synchronous reset takes effect on its first edges.

``presetn`` resets the APB side alone: ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` are 0 from the first ``pclk``
edge after it falls until it is released, an open
transfer is abandoned, and no transfer is taken. The core keeps running on the same clock with the same settings, since
the mode request and all settings live in the core domain. The core takes a transfer that ``presetn`` cuts as it was
issued or not at all: a register write whose request had already reached the core takes effect, and one whose request
had not is lost. The first transfer after ``presetn`` is released completes normally.

Ordering at shared resources
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - trailers completing two events at one edge
     - both complete at that edge; the lower slot enters the close queue first and closes first
   * - a timeout and another event's last trailer at one edge
     - as above, by slot number
   * - header for a slot that holds another event
     - dropped with flag 2 at W + 4; the other event is not disturbed
   * - header of an event that its slot holds closed, or that was last closed in its free slot (late packet)
     - dropped with flag 2 at W + 4
   * - hits still arriving when their event closes
     - dropped, one flag 2 with the event's results at C + 72
   * - two planes raising the same word flag at one edge
     - one pulse
   * - APB write to a register in use by the core
     - takes effect at one core edge; events straddling it see either value (order free)
   * - APB transfer during either reset, or in its first cycle after the release
     - as in Resets above
   * - ``ERR_STATUS`` clear and a new cause at one edge
     - the bit stays set if the cause is unmasked, and is cleared if it is masked (release 1.0: stays set either way)
   * - ``ERR_MASK`` write and a flag at one edge
     - the mask before that edge decides both ``err_flags`` and ``ERR_STATUS`` for that flag
   * - ``MODE`` write while a switch window is open
     - ``MODE`` reads back the new value at once; the request reaches the clock mux when the open window closes, and
       a new window opens one cycle later

Scan
----

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) ``core_clk`` and the APB logic's clock are both ``scan_clk``. Sixteen
chains run from ``scan_in[i]`` to ``scan_out[i]``. The clock mux and the reset synchronizers are not scanned. The memories
are disabled while ``scan_en`` is high, so a record whose read falls in that time (at C + 70 + i) never reaches
``seg_data``. A shift changes every scanned register, and the slice is reset with ``rst_n`` and ``presetn`` after
``scan_en`` falls before it is used again. In functional use ``test_mode`` and ``scan_en`` are 0, and each ``scan_out`` bit is held at 0 by a gate with
``test_mode`` after its chain's last register.
