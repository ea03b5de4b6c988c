Mutants 1, 11 and 23 decided on their units: equivalent in functional use
==========================================================================

The mutants check of the release 1.2.1 sign-off left three survivors whose change only reaches clock-gated
registers, and its proof on the whole block gave no answer for any of them. We decided each one on its own unit
(``tsf_close_control`` for 1 and 23, ``tsf_seed_queue`` for 11), with the RTL of release 1.2.1, which commit 227312a
still holds unchanged. ``make mutant-proofs`` copies the unit's file with exactly the one line changed, synthesizes
the copy and proves the netlist equal to the mutated RTL, then runs the equivalence checker from reset between the
unmodified unit and that netlist. Every input is left free, ``scan_en`` included, and the clock gates are the
library's ``sg13g2_lgcp_1``, as in the RTL. The commands and the checker's verdict lines are in the tools' README,
section Mutant proofs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in the unit
     - From reset, inputs free
     - Decision
   * - 1
     - ``completion_below[29]`` inverted where slot 29's terms are added, so the gates of slots 30 and 31 see the
       wrong value
     - equivalent (40 s)
     - can't be caught
   * - 23
     - bit 2 of slot 29's ``rank`` stuck at 0 in the gate's rank term
     - equivalent (40 s)
     - can't be caught
   * - 11
     - entry 13 takes ``data_in`` on every write that reaches it
     - differs at ``head[10]`` within 15 cycles (3 s), only after ``scan_en`` rises
     - see below
   * - 11, ``scan_en`` low
     - the same, with ``scan_en`` held low
     - equivalent (8 s)
     - equivalent in functional use, can't be caught
   * - control
     - ``mark_hit`` taken out of slot 29's gate enable
     - differs at ``load_tag[31]`` (21 s)
     - shows that the proof sees a gate change

Mutants 1 and 23 can only leave a slot's gate closed at an edge where ``rank`` would take a new value while that
slot is not completing. The rank is only read together with ``completing``, and the edge that sets ``completing``
needs a trailer or the deadline of the slot itself, which opens its gate and loads a fresh rank. Every other register
of the slot holds its value whenever the remaining enable terms are low, so no output can tell. No test can catch
these two.

Mutant 11 is different. With ``scan_en`` low, a write opens the gate of entry ``i`` only at tail ``i``, so the inner
``tail == index`` condition is redundant, which the proof with ``scan_en`` held low confirms. With ``scan_en`` high
every gate is open, and the mutant copies ``data_in`` into entry 13 on a write to any other entry. A bench run that
raises ``scan_en`` for one edge of normal traffic (C + 26, while bank 0 writes its fifteenth seed) shows the
difference at the ports: the RTL still sends the record, and with mutant 11 seed 14 is lost.

.. code-block:: text

   ERROR: edge 90: seg_valid 0 seg_data 0000000000000000, expected 1 4808c00508c0050f (t=1160.180 ns)
   BENCH FAIL 1 errors

That run was not kept in the extra bench. ``scan_en`` is high only in a scan shift, in which the netlist's flops take
their scan inputs and every register's state is lost, and the interface asks for a reset after each shift (Sitkan-TSF
interface, section Scan). The sign-off holds ``scan_en`` at 0 wherever it compares the RTL with a netlist (the
``[[inserted]]`` entry of ``signoff/tsf_slice.toml``). A test that expects the record after a mid-traffic shift edge
would hold the RTL to a behaviour that the chip does not have. So mutant 11 is recorded as equivalent in functional
use, by the proof with ``scan_en`` held low, and it stays among the sign-off's survivors with 1 and 23.

For the same reason the ``else`` branch of the write condition at ``rtl/tsf_seed_queue.sv:126`` can't be reached
while ``scan_en`` is low, and it stays the one branch that coverage leaves.

What this run leaves open
-------------------------

Mutants 1, 23 and 11 stay among the survivors of the sign-off's mutants check, because its own proof on the whole
block still gives no answer for them; this record and ``make mutant-proofs`` decide them. The directed run with a
mid-traffic ``scan_en`` edge was tried and left out, as said above, so the extra bench is unchanged and the counts
stay at release 1.2.1's: 27 of 30 and 19 of 20 with the extra bench, 26 of 30 and 18 of 20 by the locked bench alone.
