Whole sign-off on the frozen outline
====================================

The flow was rebuilt from a clean build folder at the start of this pass. Synthesis gave 57,422 cells, 32 more than
at the first whole run, and the floorplan, which still sized the core from the netlist's area, grew the die by one
site to 2637.12 um. The core is now set in ``flow/settings.mk`` to the frozen 2607.84 x 1629.18 um (commit 3006449),
and the floorplan reports the utilization that this gives (0.5203 with scan flops). The rebuilt layout routed with no
router violation, no antenna violation and no global-route overflow after three extra iterations.

The IR check had fed the grid over the whole length of every TopMetal1 strap, which showed 0.05% and little else.
``scripts/power_sources.py`` now gives the check 276 VDD and 282 VSS feed points where the chip's TopMetal2 straps are
expected to cross (every 100 um, VDD and VSS in turn), and the integration notes state that assumption.

Run signoff-05 (commit eb4acd9, ``signoff run signoff/tsf_slice.toml --record``) ended ``SIGNOFF FAIL`` with 29 checks
passed and one failed::

    PASS  slack        54 of 54 items passed, 480 s
    PASS  ir           2 of 2 items passed, 1505 s
            note: static, with ideal supplies: VDD at the 276 points of power.sources; VSS at the 282 points of power.sources
    PASS  lvs          11 of 11 items passed, 1866 s
    PASS  drc          3 of 3 items passed, 7176 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row tsf_slice:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared

The only miss was the pending row itself: once the run had written its figures, nothing failed under it. The row was
removed and ``runs/signoff.csv`` committed. The run left one mutant alive besides 103 (below): mutant 18, the record
memory's read enable ignoring ``scan_en``, which the ``scan_hold`` run added after it now catches (30 of 30 in
``build/signoff/function``).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-03 (first whole run)
     - signoff-05
   * - verdict
     - FAIL, 25 passed
     - FAIL, 29 passed (record row only)
   * - setup / hold slack, worst over modes and corners
     - +0.649 / +0.057 ns
     - +0.454 / +0.063 ns
   * - power, fast workload
     - failed (scan outputs)
     - 82.2 mW
   * - static IR drop
     - failed
     - 0.04% (VDD 0.47 mV, VSS 0.45 mV) at the strap crossings
   * - DRC (main and extra rules) / LVS
     - pass (6,802 s) / pass
     - pass (7,176 s) / pass
   * - die
     - 2636.64 x 1659.42 um
     - 2636.64 x 1659.42 um

Mutant 103 (the mapper's data register of plane x1 loaded without ``cluster_valid``) survives in both runs. The mapped
coordinates reach the comparator banks only through loads that ``mapped_valid`` enables, so no output can show it; the
proof that would set it aside did not finish within its minute. It is counted as a survivor, within the bar of 14 of
20 control mutants.

Not run in signoff-05: the equivalence of the routed netlist with the RTL by the project's own flow step
(``make equivalence-route``) ended without an answer after 2,457 s of its 3,600 s budget. The sign-off's ``rtl`` check
(final netlist against the RTL, by proof and random cycles) and ``equiv`` check (final against synthesized netlist)
both passed.
