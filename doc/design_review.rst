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
