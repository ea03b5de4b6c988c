Sign-off of timing on the first routed layouts
==============================================

``signoff run --only slack,electrical,clocks,sdc,constrained,exceptions`` on the first routed DEF took ten minutes.
Slack passed in all three modes at the slow, typical and fast corners (setup +0.77 ns, hold +0.06 ns), and so did
``sdc``, ``constrained`` and ``exceptions``. Two checks failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    fail slew/func_fast/typ_1p20V_25C: 165.54 ps (at most 150), u_search/g_bank[0].u_y2/entries[182]$_SDFF_PP0_/CLK; 12 of 10887 pins over

``rst_n`` had a buffer after placement. Once the clock mux's reset synchronizers sat beside the pin, repair after the
tree moved three of them onto the port net itself. The clock tree stage now gives every input port that is no clock
one buffer and marks the port net dont-touch. The slow clock edges were those of array gate copies that drove four
registers each, the gate cell's one weak size; copies of three registers each brought every clock pin under 150 ps.

The next run added ``structure`` and ``crossings``. Both stopped at reading the netlist, because the trunk buffers and
their nets shared names (``clock_trunk_1``), and so did the new port buffers and their nets. Yosys refuses a cell and a
wire of one name. The instances are now ``clock_trunk_buffer_N`` and ``NAME_buffer``, the delay and pad cells' nets
end in ``_delayed_N`` and ``_padded_N``.

Crossings then found the chain ends: in the functional modes each scan output is timed against ``scan_clk`` and
driven by a ``core_clk`` or ``pclk`` register. They are listed as scheme ``other`` for the functional modes, bounded in
the constraints by one scan clock period. An entry for ``u_apb/core_in_reset`` into its ``pclk`` synchronizer matched
nothing, because both are in the ``pclk`` domain, and was taken out; the flag's asynchronous set from ``rst_n`` has
its own entry.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
     - clock slew, typical (ps)
     - failed
   * - first route
     - 0.766
     - 0.057
     - 165.5
     - electrical, clocks
   * - port buffers, gates of three
     - 0.649
     - 0.063
     - under 150
     - structure, crossings (names)
   * - distinct names, scan outputs listed
     - 0.649
     - 0.063
     - under 150
     - none of the checks run
