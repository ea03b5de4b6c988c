Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it, working concrete cases by reading
and arithmetic. Each fault they could show is listed here with its fix and the test or run that now covers it. A second
reading of the plan (rows S1 to S6) came later and is handled the same way. Test names are the testbench runs
(``+test=NAME``), the project's own scripts and the runs recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Buffers indexed by event[4:0]: with round-robin dealing a slice sees every eighth event, uses 4 of 32 slots,
       and one late plane overruns a slot.
     - serious
     - Slots indexed by event[7:3]; event[2:0] checked against ``SLICE.index`` (protocol error).
     - ``slots`` run (out-of-order events over all 32 slots, a late plane); ``errors`` run (wrong slice index)
   * - R2
     - A 16-entry offset table per plane cannot cover the ~174 chips of a 10 x 10 cm plane; a per-chip table would
       be 25,000 flops.
     - serious
     - 8-bit chip field {chip row, chip column}; one x offset per chip column and one y offset per chip row.
     - ``slots`` run (hits from every chip row and column, checked against the model)
   * - R3
     - In slow mode a bank is busy 33 cycles against 32, so the last pair's x compare can read a bank being
       reloaded.
     - serious
     - Each pair carries its bank select; x compares in the y3 stage; bank released two cycles after its last pair;
       readout claims a bank only by the rule of the core schedule.
     - ``slow`` and ``limits`` runs at full occupancy; an assertion bound into the search engine in every run of
       the testbench (``make assertions``) that no bank is loaded while a pair of it is in flight
   * - R4
     - Closes paced one per slot: one timeout delays every later close for good.
     - serious
     - Latency counts from the close; readout starts as soon as its bank can be claimed; the budget is cut to fit
       before C + 72 and flagged; late packets for a closed event are dropped and flagged.
     - ``timeouts`` run (a timeout in sustained traffic, every record at C + 72)
   * - R5
     - The plan required idle streams during a mode switch, which "while hits flow" does not allow.
     - serious
     - Streams keep flowing; events in the switch window are flagged; no reset; the first event closing afterward is
       exact.
     - ``switch`` run; 20-switch simulation of the routed netlist (``make mode-switch``)
   * - R6
     - ``presetn`` alone reset the mode request and switched ``core_clk`` under running senders.
     - serious
     - Mode request in ``tsf_config`` in the core domain, reset only by ``rst_n``.
     - ``reset_apb`` run (presetn alone in slow mode with traffic)
   * - R7
     - Events in flight took the new mode's caps and hit limit at a switch, skipping hits 13 to 16 unflagged.
     - moderate
     - Mode, caps and budget latched into a tag at the close; readout always reads the stored count.
     - ``switch`` run
   * - R8
     - Cell rise and fall delays shorten the fast low phase to about 4.06 ns in a netlist simulation with delays.
     - moderate
     - The 20-switch simulation uses zero-delay cells to judge the sequence; duty-cycle distortion is held by the
       pulse-width timing checks; the mux uses an OR3 with matched edges.
     - 20-switch simulation of the routed netlist; sign-off ``slack`` pulse-width items (run signoff-03)
   * - R9
     - An APB access just after ``rst_n`` falls hangs or completes with a stale write after the reset.
     - moderate
     - Core-in-reset flag on the APB side, set at once by ``rst_n`` and released through a synchronizer; open
       requests withdrawn; the core ignores a request raised before its reset ended.
     - ``reset_core`` run (APB access in mid-reset and in the first cycle after it)
   * - R10
     - Clock insertion of 2.71 ns derated against 2.7 ns with a test mux and OR2 ahead of the tree.
     - serious
     - One gate per source and an OR3 (scan clock gated into it); array gates as leaf drivers; trunk and top levels on
       Metal5 at double spacing; per-segment budget in the specification.
     - ``make clock-tree`` on the routed layout: 2.38 ns and 0.51 ns; the tree stage's own report at each build
   * - R11
     - Hold at the SRAM inputs is worst at the slow corner (about 1.0 ns); the plan budgeted only the fast corner.
     - moderate
     - Per-corner hold budget, delay cells beside each macro input, hold repair at both corners.
     - sign-off ``slack`` hold items at every corner (run signoff-03, hold +0.057 ns)
   * - R12
     - Two output buffers faced one 40 um channel with 616 pins, 86 to 136% of its tracks.
     - serious
     - Output buffers back to back at the east end with pins facing outward onto open lanes.
     - global route without overflow (run route-02)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - S1
     - Holding a bank from grant to two cycles after the last pair gives 25.5 cycles per event in fast mode and 19.5
       in slow mode, so the deadline eats the searches of sustained traffic.
     - serious
     - Fixed in the specification before the RTL: the readout may claim a bank while it is searched, once the search
       is certain to end before the first array write (rule 3 of the grant). Fast mode then sustains 24 cycles and
       slow mode with 12 hits 16 cycles; slow mode with 16 hits falls behind and is flagged.
     - ``workload``, ``slow`` and ``limits`` runs
   * - S2
     - Records of two events can be due on the port in the same cycle, and a timeout can give two events one close.
     - serious
     - Fixed in the specification: closes at least 24 (fast) or 16 (slow) cycles apart, complete events waiting in
       the close queue, same-edge completions in slot order. Records per event are bounded by the budget, so they
       never meet.
     - ``timeouts`` run, phase 4 (a timeout at the edge of two other events' last trailers); ``slots`` run
   * - S3
     - A packet still arriving at a timeout close keeps writing the slot and sets its trailer flag after the close,
       so the slot's next event closes early without its hits.
     - serious
     - Fixed in the specification: at the close each builder ends any packet open for that slot and drops its
       remaining words, trailer included, without touching the buffer, count or flags; the event carries flag 2.
     - ``timeouts`` run, phase 1 (hits and trailer after a timeout close, and the slot's next event 32 events on)
   * - S4
     - Port delays referenced to ``core_clk`` seem to hide the clock mux delay from sign-off.
     - moderate
     - Wrong under this sign-off: port budgets count from the mean clock arrival at the registers (``-reference_pin``
       after the tree), so no source latency is added. What the case rightly points at is integration: the chip's
       clock tree must deliver ``clk_bx3`` and ``clk_bx2`` to the slice's pins early by the slice's insertion delay,
       which the timing model carries. The integration notes say so.
     - sign-off ``clocks`` and ``sdc`` items (run signoff-03); integration notes
   * - S5
     - Words lost or sampled twice during a mode switch give wrong events without a flag.
     - moderate
     - Fixed in the specification: the switch window is defined, senders must change clock inside it, and every event
       with a packet open in it carries the protocol error flag.
     - ``switch`` run, phases 6 and 7 (flag 7 exact per event)
   * - S6
     - The core-in-reset flag rises asynchronously into running APB logic, so the ready and error flops can see it in
       different cycles.
     - moderate
     - Fixed in the specification: the flag passes through a two-flop ``pclk`` synchronizer before any logic reads it;
       the asynchronous set still catches short pulses.
     - ``reset_core`` run, phases 3 and 5 (a write waiting when ``rst_n`` falls); sign-off ``crossings``

Release 1.2 power plan
----------------------

The plan of run power-01 (four gating steps and larger gate leaves in the clock tree) was reviewed against the
release 1.1 RTL, the constraints and the clock tree stage, together with the gated RTL of the configuration unit
(e67fffa), the event builder (3724a3e), the seed queue (8ad00d7) and close control (81f87a4), and the tree stage of
commit 1135324. Rows are numbered on from the second review. Each gated module was simulated beside its release 1.1
module on the same random inputs, resets included, and compared at every edge, and the plan's wording was tried the
same way on copies of release 1.1 with the gates it names. Tree faults were shown by running the tree stage on
release 1.1's stitched layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P7
     - The tree stage of 1135324 picks the array gates by ``^u_search/g_bank\[\d+\]\.u_[xy]\d/u_gate$``, but the gate
       cells are named ``u_search/g_bank[0].u_x1/u_gate/u_cell``, so no array gate matches and all ten get leaves of
       five registers. On release 1.1's stitched layout ``clock_gates.rpt`` lists 39 and 42 copies per array gate
       instead of 64 and 70, the worst clock slew at the typical corner rises from 111.2 to 150.6 ps on placement
       estimates (ten pins over 150 ps), and insertion from 2.537 to 2.573 ns.
     - must fix before layout
     - Fixed with P8 (63f96bb): every gate's copies drive three registers again, so no pattern picks the array gates
       out. The first gated layout had already shown the fault through insertion (2.918 ns) and skew (0.621 ns).
     - sign-off ``electrical`` (clock slew); ``clock_gates.rpt`` at each build
   * - P8
     - Step 5 and ``CTS_QUIET_GATE_LEAF_SIZE = 5``. The slew of an edge that a gate passes does not depend on how
       often the gate opens, and ``sg13g2_lgcp_1`` is the only size. Four registers a copy already gave 165.5 ps against
       the 150 ps limit in run signoff-01. Five give 150.6 ps on estimates (P7's run), and release 1.1's routed layout
       reads 128.5 ps where the same estimate read 111.2 ps, so about 174 ps after routing.
     - must fix before layout
     - Fixed (63f96bb): every gate is kept at three registers a copy and the setting is gone. Step 5 then saves
       nothing and the plan's 1.4 uW a register for the gate and its tree stands.
     - sign-off ``electrical`` (clock slew)
   * - P9
     - Step 1 opens "the other configuration registers" only by reset, a write or a read, but 23 registers of
       ``tsf_config`` load without one: the switch window (``mode_request``, ``switch_window``, ``window_count``),
       ``err_status``, the handshake flags and four synchronizer flops. With the window and the status behind the
       write gate, MODE = 1 is taken at edge 11, which opens the window, and the core sees slow mode from edge 21.
       MODE = 0 is taken at edge 23 while the window is open. Release 1.1 closes the window at 37 and passes the held
       request on at 38, while the gated copy counts down only at 23 and then stops, so the window never closes, the
       mux stays slow and every later event carries flag 7. An unmasked flag 0 at edge 86 never sets
       ``ERR_STATUS[0]``.
     - should fix
     - Name the gated groups in the plan. Commit e67fffa already gates only the offset tables, the settings and
       ``reg_rdata`` (2,544 registers) and leaves these 23 on the free clock. It matched release 1.1 in 200,000 random
       cycles with 13,162 writes, MODE writes in open windows among them.
     - ``switch`` run (the window never closes); register-trace check for the held MODE write
   * - P10
     - Step 2's "about 1,300" registers include 192 that load from next-state logic in every cycle
       (``deadline_reached``, ``group_rank``, ``trailer_complete``, ``timeout_complete``). With ``deadline_reached``
       behind its slot's update gate, plane y1 opens slot 3 with ``TIMEOUT`` 20 and sends no trailer. Release 1.1
       registers the timeout completion 20 edges after the opening request (T + 2) and the close one edge later, while
       the gated slot never completes, so the event never leaves and its slot is never freed.
     - should fix
     - Name the gated groups and their openings in the plan. Commit 81f87a4 leaves ``deadline_reached`` on the free
       clock and opens each slot's gate also for a trailer or deadline of a lower slot of its group and while its rank
       is not 0. It matched release 1.1 in 300,000 random cycles with 15,904 closes, 20,110 timeout completions, 4,014
       discards and 95 completions of rank above 0.
     - ``timeouts`` run; register-trace check
   * - P11
     - The estimates, recomputed from the sign-off's instance table with the plan's 1.1 uW of leaf clock and 1.4 uW of
       gate overhead a register (P8), are 9.9 mW for step 1 (2,544 registers, not 2,506 for 10.5 mW), 4.1 mW for the
       1,144 registers of the slot table and queue, up to 5.0 mW for the 1,368 that 81f87a4 gates less their extra
       openings, 3.7 mW for step 3, and 2.9 mW for step 4, which keeps about 0.3 mW because a pop opens all 16 gates of
       its bank in 8.4% of cycles. Steps 1 and 2 then leave 68.4 to 69.3 mW, not 68.0 mW, and all four about 62 mW.
     - note
     - Count on all four steps for release 1.2, with the idle pipeline stages as the reserve.
     - sign-off ``power`` on the first gated layout
   * - P12
     - A seed write and a pop of one bank in the same cycle keep the write and lose the pop in release 1.1, and
       8ad00d7 keeps that exactly (5,087 such cycles in 200,000 random ones, no difference). The queue's comment says the
       case can't occur, but no check holds the search engine to it, and a gate that opened on every pop would shift
       the queue under the write.
     - note
     - Fixed: ``tsf_seed_queue_assertion`` is bound into every seed queue and fails on a write in the cycle of a pop
       or into a full queue.
     - new assertion in ``tests/netlist/tsf_assertions.sv``
   * - P13
     - Found after the review, by the routed-against-placed equivalence check (``control_rule: on``), which ended
       INCONCLUSIVE with "control-hazard u_config/g_axis[0].g_plane[0].u_gate/u_cell:q is a clone of a first stage".
       The offset tables' and settings' gate enables of e67fffa decode ``reg_address`` and ``reg_write``, held APB
       signals from the ``pclk`` side. They are stable only while a request is taken, and the gate's latch samples
       its enable at every edge, so an address change near an edge could leave the latch undecided and cut a runt
       pulse into the gated clock. The path had been listed as unchecked when the unit was gated; no simulation shows it, because
       the simulator has no metastability.
     - must fix before release
     - Fixed (709b605): every gate of the configuration unit opens on ``take``, a core register, or in reset. The
       registers' own load conditions still select what loads.
     - ``make equivalence-route-place`` with ``control_rule: on``; register-trace

Each comparison was also run once against a broken copy to see that it fails: a ``reg_rdata`` gate opened only by
reads (74,255 of 200,000 cycles differ), a hit count gate without the free term, seed gates opened by every pop, and
slot gates without the lower slots' term (17,104 of 300,000 cycles differ).

Checked and not shown to fail:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - what was found
   * - hit counts (3724a3e)
     - Same values as release 1.1 in every cycle of 200,000 random ones, with 2,676 buffer writes, 1,006 frees beside a
       write and resets among them.
   * - test enable
     - ``scan_en`` reaches the test enable of every new gate in e67fffa, 3724a3e, 8ad00d7 and 81f87a4.
   * - setup of the enables
     - In release 1.1 the worst setup slack at the registers of the four steps is 1.07 ns (``u_close/last_event``,
       func_fast, slow corner, routed parasitics), and 2.2 ns or more for the offset tables and hit counts. A gate copy
       of three registers clocks them about 0.2 ns after its own clock pin at the slow corner, and the enable must be
       there first, so about 0.8 ns would be left.
   * - insertion and skew
     - Not shown. The registers of steps 1 to 4 lag the ungated ones by one gate delay, as the arrays' registers do
       today, so the latest sink should move little. Release 1.1 has 0.19 ns of insertion margin and 0.12 ns of skew
       margin, and ``make clock-tree`` on the first gated layout decides.
   * - hold at the fast corner
     - Not shown. Paths from ungated registers into gated ones (the hit counts from ``write_address``, scan hops) lose
       the gate's delay of hold margin, which the flow's hold repair pads.

Release 2.0 floorplan plan
--------------------------

The Release 2.0 part of the specification's Floorplan section was reviewed against the requirements, the
specification's Clocks and Sizes and margins sections, and the settings and scripts of the floorplan, power grid,
placement, clock tree, global route and pin plan that it names. Release 1.2's build is the reference for figures. Cell
areas and wire crossings were read from its routed DEF, clock and memory path delays come from static timing of that
DEF with the sign-off's slow-corner parasitics (func_fast, late derate), and strap positions from the grid generator
run on an empty core of each outline. No 2.0 layout had been built when the plan was read. The fix column gives what
was changed, and the last column the runs that then decided each row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The tree stage now hands each gate's first leaf to the gate's own cell, placed in the middle of its
       registers. That is the arrangement of run power-02's layout b (commit 5785784, the same code but for the
       60 um split), in which registers on a gate's own cell came up to 0.17 ns after those on its copies, 2.814 ns
       against at most 2.640 ns, because the tree builder balances the gate's own clock pin as a plain sink (commit
       9817982). Release 1.2 has 145 such gates with 2,931 leaves, so about 145 leaves of some 380 registers would
       be late again. Seven of the eight memories are held at the floor of 0.5 ns before the latest register
       (``memory_clocks.rpt``, target 2.119 ns against 2.619 ns), so a later register also moves every memory clock
       later and takes the same time off the read paths.
     - serious
     - Not shown on 2.0: the own cell drives its first leaf and is moved to the leaf's middle like every copy, which
       layout b did not do (commit 3df680b). In six trees on the 2.0 placement the latest register stayed at or under
       2.609 ns with no cell sized, and the routed layout is proved equal to the placed one.
     - runs cts-04 and route-02 (``make clock-tree``: 0 of 2,994 gates without a load, insertion 2.509 ns;
       ``make equivalence-route-place``)
   * - F2
     - The expectation of 2.45 to 2.55 ns rests on "about 0.1 ns" a trunk stage. On 1.2's routed layout the trunk takes
       0.879 ns from the OR3 output (0.568 ns) to the die centre (1.447 ns), and each ``sg13g2_buf_16`` adds 0.151 to
       0.231 ns of cell delay. A stage that is left out leaves its wire and memory branch taps to the others, so each
       of three stages drives 386 um instead of 324 um. The only record of other trunk spacings (commit a189c21) has
       every spacing tried from 200 to 660 um worse than 350 um, 2.903 to 3.344 ns against 2.767 ns. The budget table
       of the Clocks section is already exceeded in 1.2 (trunk 0.879 against 0.8 ns, tree 1.214 against 1.0 ns).
     - moderate
     - Both were compared on the first 2.0 placement: three stages ended 0.02 ns later than four, so the trunk keeps
       four stages 350 um apart. The expectation in the specification is now the measured one, and the sizing step
       keeps its aim of 2.62 ns. The margin comes from the OR3 that drives the trunk alone and the shorter tree.
     - run cts-04 (trees C and E), run route-02
   * - F3
     - The room table counts 1,188,800 um2 as 1.2's routed cells and spares. That is the placed area
       (``place.area.rpt``, 1,188,628 um2). The routed area is 1,305,063 um2 (run signoff-11), because the tree, the
       gate copies and repair add 116,435 um2 after placement. The table also counts the corners east of the rows, of
       which 1.2 used 5,666 of 193,569 um2, and ignores the memory halos along the band (42,940 um2). Taking the band
       without halos, corners and output buffers (2,110,475 um2 in 2.0), the mean density is 56.3% when placed and
       61.8% when routed, against 42.0% and 46.1% in 1.x. ``PLACE_DENSITY`` 0.60 then leaves almost no room for what
       is added after placement or for the routability spreading that cleared run route-01's overflow.
     - moderate
     - The table now takes the band between halos and 1.2's placed and routed areas (56.4% and 61.9%). The trial
       placement gave a least feasible density of 0.529 and its global route ended with no overflow at a target of
       0.60, which stays.
     - run place-02
   * - F4
     - The output buffers keep the east end of the band, but with the core 273 um narrower they now reach x = 1636.29 um
       (halo), under the y3 and x3 memories. East of that line 1.2 placed 492,446 um2 of its routed cells, 226,615 um2
       of them in ``u_search``, whose seed queues and y arrays lie above the output buffers and whose x arrays lie below
       them. In 2.0 that part of the band is only the two lanes, 342.8 um high between halos, 488,716 um2 together,
       against 929,420 um2 in 1.x, so it loses 47% of its room while the die loses 19.5%. 1.2's placement there would
       fill it to 101%. The plan does not say where the search engine and the mapper-to-array paths go.
     - serious
     - Not shown: the placer spreads the search engine over the band, and the lanes end at 55.0% and 56.1% against
       53.8% west of them, with 158,486 um2 of the search engine in them. The global route has no overflow, and the
       routed layout meets setup by +0.524 ns. No region was needed.
     - runs place-02 and route-02
   * - F5
     - With ``PDN_STRAP_OFFSET`` 27.94 the grid generator puts 31 VSS straps at x = 42.34 to 2310.34 um and 31 VDD
       straps at 80.14 to 2348.14 um. The last VDD strap reaches 1.02 um past the core's east edge, while 25.94 um are
       left at the west edge, so the pairs are not even. The first VDD strap is 65.74 um from the west core edge
       (1.x 56.70 um), where 1.2's worst VDD drop lies (the clock mux row, x = 15 to 32 um, y = 911 um, 0.507 mV).
       The drop stays far within 3%.
     - minor
     - Offset 14.46 um (commit f1069c1), derived in the specification. The grid stage's DEF has the outer strap edges
       12.46 um inside the core at both edges.
     - grid stage of the 2.0 layout (``4_pdn.def``), sign-off ``ir`` in the release's sign-off run
   * - F6
     - The pin plan does not spread the APB and test pins. Release 1.1's pins are two tracks apart, so the least gap
       of ``spread()`` pushes every compressed place back to its old one. 73 of the 83 north pins stay at 2161.92 to
       2231.04 um and the other ten are pressed to 2330.88 to 2339.52 um. On the south edge 32 pins stay at 2161.92
       to 2191.68 um and three go to 2337.60 to 2339.52 um. A mean pitch of 2.1 um is what the text claims, not what the
       script writes.
     - minor
     - The specification now describes the pins as placed. They were kept so: 1.x routed them without a violation,
       and the north and south pins keep their 1.x places.
     - ``make footprint`` on the placed layout (394 pins, order on each edge equal to 1.2's), run route-02
   * - F7
     - Memory branch buffers are spaced by ``CTS_TRUNK_SPACING``, so raising it to 390 um for the trunk also spaces the
       branches 390 um apart. The Clocks section still says at most 350 um.
     - minor
     - The trunk went back to 350 um (F2), so the branches are 350 um apart again.
     - run cts-04, sign-off ``clocks`` and ``electrical`` in the release's sign-off run

F1 and F4 were to be settled before the first routed 2.0 layout, and F2 and F3 on its placement. All four were decided
on the first placement and its trees (runs place-02 and cts-04), before the layout was routed.

Checked and not shown to fail:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - what was found
   * - Metal5 over the memories
     - 1.2 routes only 2,397 um of Metal5 and 314 um of Metal2 over the eight memories, of 873,494 um of Metal5 in
       all. The trunk runs in the band at the clock pins' height (about y = 816 um in 2.0), and the branches stay in
       the band. Nothing in the plan crosses the rows, so only a detour of a crowded band would use them.
   * - wires across the band
     - At most 1,458 horizontal wires cross a vertical cut through 1.2's band (x = 1445 um, Metal3 and Metal5),
       26% of its tracks and 30% of those of the 1019.5 um band of 2.0. At x = 1915 um, 1,138 wires cross the two lanes
       beside the output buffers, which would be 35% of the 2.0 lanes. 1.2 uses 20 to 23% of Metal2 to Metal4
       and 17% of Metal5. Outside the memories 2.0 has 27% fewer tracks on Metal2 to Metal4, while wire gets at
       most 10 to 14% shorter, so about 25 to 28% is expected. Local crowding is not decided by this (F3, F4).
   * - pin density
     - 105 of the 118 APB and test pins keep their 1.1 places, two tracks apart, which 1.2 routed without a
       violation (F6). The first pin lies 0.51 um east of the memory halo, since the rows end at 2151.41 um in the
       DEF and not at 2150.87 um as in the plan.
   * - memory read paths
     - 1.2's worst read slack is +0.72 ns (``u_buffer_y1``) to +0.87 ns for the event buffers and +1.49 ns for the
       output memories. The read registers sit at the pins, so the new distances do not change them. Only the
       memory clock floor moves them (F1).
   * - search loop
     - The worst path into ``u_search/u_loop`` in 1.2 has +1.52 ns (from ``u_mapper_y1``). The band is lower and
       narrower, so the loop's distances shrink unless the seed queues are parted from the y arrays (F4).
   * - skew
     - 1.2 has 0.545 ns with the memories at the 0.5 ns floor on estimates. The floor follows the latest register,
       so the spread stays near that figure whatever the insertion.
   * - hold at the fast corner
     - 1.2 has +0.064 ns after repair at both corners. A shorter tree changes the paths that repair pads, which
       the first routed layout decides.
   * - small clock domains
     - In 1.2 ``clk_bx3`` reaches the mux through one ``sg13g2_buf_16`` (0.119 ns of the 0.568 ns to the OR3
       output). The plan's call built ``clk_bx3`` and ``clk_bx2`` from buf_2 to buf_8. The flow went back to the
       tree builder's own cells for every small domain (run cts-04). ``pclk`` has no insertion limit, and the scan
       clock delay before the APB clock select adjusts itself.
   * - static IR drop
     - 1.2 has 0.047% on VDD and 0.053% on VSS. With 1.24 times the current density and F5, the drop should stay
       under about 0.1% against 3%.
   * - utilization window
     - 1.2's placed design would be 66.56% of the 2.0 core, inside the window of 64.5 to 67.5%.
   * - spare bins
     - The bottom and top bin rows hold only 23.4 and 24.3 um of the band, but groups follow the cell area, so
       they get few.

Release 1.2 findings taken into release 2.0
-------------------------------------------

Five findings against release 1.2 were fixed at their cause in the 2.0 layout or its records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 32 28

   * - id
     - finding
     - fix
     - covered by
   * - G1
     - 145 clock gate cells of 3,079 stayed in the routed netlist clocked and with no load, only so that the routed
       against placed equivalence could pair each copy with its gate.
     - Each gate's own cell drives its first leaf, moved to the leaf's middle like the copies (commit 3df680b).
       ``make clock-tree`` counts gates without a load and fails on any; on 1.2's layout it fails with 145 of 3,079.
     - runs route-02 and signoff-13: 0 of 2,994, routed netlist proved equal to the placed one
   * - G2
     - Insertion met 2.7 ns by about 40 ps only after the latest clock paths were sized to an aim.
     - The OR3 drives the trunk alone (no memory branch on its output), and the tree spans the smaller band.
     - run cts-04 (no cell sized in any tree), run signoff-13: 2.592 ns, 108 ps inside the limit
   * - G3
     - ``pclk``'s insertion and the APB outputs' clock-to-output rose by about 0.25 ns, with two ``sg13g2_buf_16``
       stages on the APB branch.
     - The small domains get a tree call of their own. Smaller cells were tried and were slower (1.29 ns with buf_2
       to buf_8, 1.56 ns by hand, 1.10 ns with the builder's cells), because the 84 registers lie spread over about
       950 x 770 um, which sets the delay.
     - run cts-04, run signoff-13: 0.93 ns mean arrival (1.2: 1.04 ns), ``apb_rdata`` clock-to-output 1.39 to 1.68 ns
       (1.2: 1.58 to 2.14 ns)
   * - G4
     - Mutants 1, 23 and 11 survived with an undecided proof.
     - Each decided on its unit: 1 and 23 equivalent, 11 equivalent while ``scan_en`` is low.
     - run mutants-01, ``make mutant-proofs``
   * - G5
     - Runs signoff-11 and signoff-12 quoted a sign-off line that names a folder outside the repository.
     - The records say in the project's words that the clone had no locked limits beside it.
     - commit dd61cdb

Release 2.0 defects mended in release 2.1
-----------------------------------------

Six defects of the RTL as tagged v2.0 were mended at their cause in release 2.1, in one new layout on 2.0's
footprint. Each has a directed run of the extra testbench that fails on 2.0 and passes on 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 32 28

   * - id
     - defect
     - fix
     - covered by
   * - D1
     - A trailer lost in a mode switch's clock stop left the plane inside the old packet, and every header was
       refused there, so the plane's next packet was swallowed: its hits were checked against the old event and its
       trailer completed the old event.
     - A header ends a dropped packet (refused or cut off by its close), and an accepted packet that was open in a
       switch window when the header is of another event, and is then checked as a new header. Outside a window an
       accepted packet keeps the 1.1 vectors' rule (flag 7, the packet goes on).
     - runs ``switch_lost_trailer``, ``switch_lost_trailer_open``, ``missing_trailer``; ``make mode-switch`` with
       words lost in the stops
   * - D2
     - A close that took effect at or after its partner slot's opening set the last-closed mark after its clear.
       The mark then refused the slot's next turn, and the refusals spread to every slot until a reset.
     - Each slot notes whether its partner has opened since it opened. Such a close leaves no mark.
     - runs ``late_mark_slow`` (``TIMEOUT`` 255, slow mode), ``late_mark_backlog`` (fast mode, closes held back by
       the spacing), ``taken_slot``
   * - D3
     - The APB side saw ``rst_n`` only through its synchronizer, so it could raise a request after the fall and
       answer it with ``apb_slverr`` later, while a core whose short reset was already over took it.
     - After each reset the core takes no request until the APB side's core-in-reset flag has risen and fallen.
     - run ``reset_cut_write`` (294 writes cut by pulses of 0.5 to 60 ns)
   * - D4
     - The core cleared the acknowledge and the read data at the first edge of its reset, while the APB side could
       still complete on the synchronized acknowledge: a read returned 0, and in silicon the data could change as
       it was sampled.
     - The acknowledge, error and read data have no reset and follow the handshake, and the request synchronizer
       runs through reset.
     - run ``reset_cut_read`` (``rst_n`` falling every 0.5 ns through a read)
   * - D5
     - ``presetn`` cleared the held address, data and direction at the edge that dropped the request, which the core
       could still take for two edges.
     - The held fields have no reset and change only when the next request is raised.
     - run ``apb_reset_cut_write`` (every take checked against the issued fields)
   * - D6
     - A header of the event that a closed slot holds was taken into the closed event, and its words dropped without
       a flag, whenever the slot had no last-closed mark: the partner slot's opening clears the mark in any state,
       and after the mend of D2 a close that follows that opening sets none.
     - A closed slot refuses a late packet of its own event by its state, whatever the mark (rule 3).
     - run ``late_closed`` (closes before and after the partner's opening)
