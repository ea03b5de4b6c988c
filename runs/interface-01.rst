Interface figures for resets and mode switches, measured on the release 2.1 RTL
================================================================================

The interface gave no exact edge for several things a user of the slice must know: when words are taken after
``rst_n``, when the outputs go to 0, the longest APB access phase after ``presetn`` cuts a ``MODE`` write, and the
edges at which ``STATUS[0]``, the event tag and the switch window change. We measured them on the RTL of commit
66818e6 (the five mends) with a bench of our own that includes the locked harness and watches ``core_clk`` and a few
internal registers, in zero-delay simulation with the simulator's default settings and 4 threads. The bench was a
measuring tool and is not kept in the repository. Its synchronizers never go metastable, so silicon can resolve a
crossing one destination cycle later than the figures below.

APB edges are counted from R, the last ``pclk`` edge before ``presetn`` rises. A setup phase "at s" starts just after
edge R + s, and access phases are counted as the harness counts them (s = 1 for its requester).

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - sweep
     - result
   * - longest ``core_clk`` stop of a switch
     - 300 switches each way, every phase of the take edge
     - fast to slow 39.504, 43.662 or 47.821 ns; slow to fast 27.029 or 31.187 ns
   * - first transfer after ``presetn`` cut a ``MODE`` write that the core took
     - 15,968 trials over ``presetn`` 1 to 4 edges after the setup edge, low 1 to 2 edges, all 499 phases of
       ``pclk`` against ``core_clk``; 8,000 random trials more
     - at most 10 access cycles fast to slow (281 of 3,589 trials), 9 slow to fast, 9 after a plain ``presetn``;
       the core drops the abandoned acknowledge at most 68.6 ns after the request fell (bound 72.8 ns, the longest
       stop plus two ``clk_bx2`` cycles)
   * - access phase without a reset
     - about 23,000 reads, both modes, and reads behind a ``MODE`` write at every phase
     - 4 to 9 cycles
   * - transfer after ``presetn`` rises while ``rst_n`` is low
     - 5,400 trials, s = 0 to 8, ``presetn`` low 1 to 3 edges, both modes
     - every one ends with ``apb_slverr`` and 0; a setup phase up to R + 3 takes 5 - s access cycles (4 at s = 1);
       no request reaches the core
   * - ``seg_valid`` and ``err_flags`` after ``rst_n`` falls
     - 3,424 trials in fast and slow mode and inside both clock stops, with records leaving and flags set
     - unchanged until the first ``core_clk`` edge after the fall, 0 from that edge on
   * - first ``clk_bx3`` edge whose word is taken after ``rst_n`` rises
     - about 32,000 trials, pulses of 0.05 to 60 ns and 100, 200 and 1,000 ns, fast and slow mode and both clock
       stops; 3,000 trials with whole packets
     - edge 3 after a reset in fast mode or of at least 36 ns (longest pulse above 3: 34.7 ns); up to 7 after a
       reset in slow mode or in a clock stop
   * - mode switch edges, counted on the new clock from 1
     - 300 switches each way; 140 headers at the window's end
     - ``STATUS[0]`` and the tag change at edge 2; the window's last edge is 17 (a header at 17 carries flag 7, one
       at 18 does not)

What this found
---------------

- The access phase of 9 cycles in the interface held for every case but one: after ``presetn`` cuts a fast-to-slow
  ``MODE`` write, the core drops the abandoned acknowledge only on the new clock, which allows 10.
- A transfer that starts right after ``presetn`` is released while ``rst_n`` is low never goes to the core; it ends
  with ``apb_slverr`` after up to 4 access cycles.
- A short ``rst_n`` pulse (0.09 to 6.8 ns, 110 of 4,000 trials) during a fast-to-slow clock stop lets the clock mux
  start a switch again: the core's mode request resets synchronously and keeps its value while ``core_clk`` is
  stopped, and the mux's own synchronizers, reset asynchronously, sample it again before the core clears it. The fast
  gate then closes for one cycle, so the core skips one ``clk_bx3`` edge (words taken from edge 5, edge 6 skipped,
  taken again from 7). No phase shorter than half the fast period was seen. The interface's rule that senders hold
  their words until the seventh edge covers it. It is a weakness of release 2.0's clock mux interface that the five
  mends did not touch, and is listed in the README.

Not measured: ``presetn`` pulses with no ``pclk`` edge while low, and any case with a metastable synchronizer.
