Release 1.1 as a metal-only ECO on the routed 1.0 layout
========================================================

Release 1.1 changes two things (interface, Error flags and Registers): a masked cause no longer sets ``ERR_STATUS``,
and ``ID`` reads 0x54534602. Both are made on the routed and filled database of release 1.0 (``build/flow/10_eco.odb``
of commit 48ed8a0's flow, unchanged since) with the spare cells that 1.0 carries, by ``make eco-gds``
(``scripts/eco_plan.py``, then ``flow/eco_metal.tcl``). Figures in this record are from the ECO stage's own timing
(laypnr, extracted parasitics scaled to the corners as sign-off does) unless a sign-off run is named.

Plan: nets found by query
-------------------------

``scripts/eco_plan.py`` reads the routed 1.0 netlist and simulates it bit-parallel (8,192 patterns, the kit's cell
functions, registers and memories free, address bits biased towards 0) to check each step.

- **Error status.** Each flag register ``u_output/err_flags[k]`` loads ``f & ~m & ~reset``. The status register's input
  gate and the flag register's input gate share one net, the cause as ``~(f & ~reset)``; replacing it at the status
  gate by the inverse of the flag register's input, ``~(f & ~m & ~reset)``, masks the cause. Checked for each flag: with
  the mask at 0 the status input is unchanged; with it at 1 the status can only hold or clear; some pattern shows a
  masked cause kept out. The reset's polarity is taken from the registers that load 0 in reset, because the
  synchronizer's last stage is a reset flop that stores the set value inverted.
- **ID.** A read capture of word 0 must load 0 into ``reg_rdata[0]`` and 1 into ``reg_rdata[1]``. The search found a
  net for ``address[9:2] != 0`` (``_014530_``) and one for ``take & ~write`` (``_015475_``), so
  ``r = take & ~write & address == 0`` takes three gates (NOR2, NAND2, NOR2 with ``address[1]`` and ``address[0]``).
  Two muxes at the registers' inputs load 0 and ``~reset`` when ``r`` is 1. ``~reset`` is taken from the reset's own
  buffer tree (590 nets), not from any net that merely agreed on the patterns.

13 gates: 8 inverters, 2 NOR2, 1 NAND2, 2 muxes. The planner was seen to refuse a bad input: run on the ECO's own
netlist it stops with ``FAIL flag 0: 0 cause nets shared by _061383_ and _083147_``.

Spare cells used
----------------

Each gate takes the free spare whose place costs least wire to its nets and pins, the gates on the paths with least
slack first; a gate that feeds only new gates counts the slack of the path that it joins (``eco_metal.spares.rpt``)::

   gate             kind  spare                 x um      y um   wire um  choice
   id_bit_0         mux   spare_57_mux_0     1455.60   1226.61     111.8  nearest; setup slack 1.395 ns before
   id_bit_1         mux   spare_54_mux_0     1480.08    969.57     220.0  nearest; setup slack 1.894 ns before
   err_status_0     inv   spare_65_inv_0     1627.20    973.35     140.0  nearest; setup slack 3.219 ns before
   err_status_7     inv   spare_65_inv_2     1622.40    973.35     294.6  spare_65_inv_0 taken before: 9.6 um more than there; setup slack 5.873 ns before
   err_status_6     inv   spare_63_inv_0     1685.76    701.19     297.7  nearest; setup slack 6.161 ns before
   err_status_3     inv   spare_63_inv_2     1660.80    701.19     265.9  nearest; setup slack 6.257 ns before
   err_status_2     inv   spare_65_inv_3     1620.48    973.35     146.8  spare_65_inv_0 taken before: 13.4 um more than there; setup slack 6.339 ns before
   err_status_4     inv   spare_63_inv_3     1662.72    701.19     191.2  spare_63_inv_2 taken before: 3.8 um more than there; setup slack 6.347 ns before
   err_status_5     inv   spare_62_inv_0     1623.84    712.53     209.5  spare_63_inv_2 taken before: 25.8 um more than there; setup slack 6.426 ns before
   err_status_1     inv   spare_65_inv_1     1618.56    973.35      91.0  spare_65_inv_0 taken before: 17.3 um more than there; setup slack 7.134 ns before
   id_read          nor   spare_54_nor_0     1471.68    977.13     338.5  nearest; setup slack 1.395 ns before
   id_take          nand  spare_54_nand_0    1488.00    973.35      89.4  nearest; setup slack 1.395 ns before
   id_upper         nor   spare_54_nor_1     1477.44    973.35     143.7  nearest; setup slack 1.395 ns before

Where the cheapest cell had been taken by a gate placed before, the report names it and what the next one cost: at
most 25.8 um (flag 5, which took group 62's inverter in place of ``spare_63_inv_2``). Five gates took a cell of the
group nearest them, all of them within groups 54, 57, 62, 63 and 65. Wire figures are estimates from the cells'
centres.

Nets changed (43): 13 new (``eco_err_status_cause_0`` to ``_7``, ``eco_id_upper``, ``eco_id_take_n``, ``eco_id_read``,
``eco_rdata_0``, ``eco_rdata_1``), 15 that gained an input (the eight flag registers' inputs, ``_014530_``,
``_015475_``, ``u_apb/reg_address[0]`` and ``[1]``, the reset net ``net10697``, and the two registers' old input nets,
now on the muxes), 8 cause nets that lost the status gate's pin, and 7 spare tie nets that lost the used spares' inputs.

Routing
-------

Only those 43 nets lost their wires; global routing ran incrementally and detailed routing with antenna cures by metal
bridges alone. The router left 0 violations and ``check_antennas`` 0 violations, so no jumper round was needed. No
cell was added, removed, moved or resized (the stage stops otherwise). The route took 1 min 30 s in all.

Before and after
----------------

.. code-block:: text

   worst slack, ns            setup before  setup after   hold before  hold after
   func_fast   slow                0.812        0.812         0.204       0.204
   func_fast   fast                3.239        3.239         0.068       0.068
   func_slow   slow                4.073        4.072         0.205       0.205
   func_slow   fast                5.233        5.233         0.068       0.068
   scan_shift  slow                7.269        7.269         0.137       0.137
   scan_shift  fast                7.790        7.790         0.068       0.068

   registers whose input changed (worst over the scenes), ns
                               setup before  setup after   hold before  hold after
   u_config/err_status[0]         2.083        2.094         0.264       0.264
   u_config/err_status[1..7]      3.845        3.843         0.234       0.259
   u_config/reg_rdata[0]          1.395        1.050         0.350       0.427
   u_config/reg_rdata[1]          1.894        1.394         0.380       0.517

   nets rerouted                  43 (goal at most 49)
   wire of those nets             6,079.6 um before, 7,933.7 um after: 1,854.1 um added
   spare cells left               inv 392, nand 199, nor 198, aoi 100, oai 100, mux 98, flops 50
                                  (1.0: 400, 200, 200, 100, 100, 100, 50)

The worst paths of the block are elsewhere, so its worst slacks do not move. The ID path costs ``reg_rdata[0]`` 0.35 ns
of its 1.4 ns.

Picture
-------

.. image:: ../doc/images/tsf_slice_eco_1p1.png

The ECO's nets in yellow over the placed cells, other wires left out (``flow/eco_picture.tcl``). The inverters sit in
groups 62, 63 and 65 between the output buffer and the configuration registers; the ID gates in groups 54 and 57.

What failed on the way
----------------------

- The first ECO run stopped at ``ODB-0370``: the spares carry ``dont_touch`` against repair, so disconnecting their
  tied inputs was refused. The stage now clears it on the spares it uses and on their tie nets.
- The planner's first run failed its own check (``reg_rdata[0]: 1.0 does not load ID bit 0 as 1``): it had taken the
  reset synchronizer's register output as the reset, but that register stores the set value inverted. The polarity is
  now found from the registers that load 0 in reset.
- Marking cells and nets in the picture needs the GUI (``select`` is refused in batch mode), so the picture runs with
  ``-gui`` on an offscreen display.
- The utilization check fails on the routed DEF (54.50% against at most 54.0%), because its bounds are those of the
  placed design; 1.0's make runs it on the placed DEF. The ECO keeps every cell and place, so 1.1's check reads the
  same placed DEF.

Checks
------

The sign-off's ``frozen`` check on a scratch configuration found 0 cells added, removed, resized and moved and 43 nets
rerouted (9 of 9 items), and ``equiv`` (against the patched RTL synthesized anew), ``rtl`` and ``structure`` passed,
before ``signoff/tsf_slice_eco.toml`` held its goals. The whole sign-off of 1.1 is recorded in its own run.

``make -k eco-synth eco-checks eco-views eco-check-models eco-check-handoff-sdc`` at commit df343cc's scripts, with the
ECO's parasitics from ``signoff run signoff/tsf_slice_eco.toml --only parasitics`` (26 minutes), all passed:

.. code-block:: text

   mode-switch: PASS shortest core_clk phase 4.158 ns (at least 4.158) over 20 switches, 180 of 180 events at 72
   reset-x: PASS control outputs after reset: RTL 0 unknown of 422 core and 176 APB samples; ECO netlist 0 unknown
   scan-shift: PASS chain lengths 719 720 719 719 719 719 719 79 719 720 719 719 719 719 719 719 (10866 registers)
   clock-tree: PASS func_fast insertion 2.513 ns skew 0.480 ns, func_slow insertion 2.498 ns skew 0.480 ns
   utilization: PASS 53.23% (within 51.5% to 54.0%) of build/flow/5_place.def; 53.65% with the spare cells
   assertions: PASS 11 of 11 runs pass, 0 assertions fired (1.1 RTL and bench)
   unpadded-path: PASS longest 48 cycles (at most 63), shortest 40, over 300 events of the 1.1 workload vectors
   check-models: PASS on the six 1.1 models, worst 0.2 ps (setup), clock-to-output 0.0 ps
   handoff-sdc: PASS 4656 worst port-path slacks in 6 modes and corners, largest difference 0.000 ps
   the 1.1 LEF equals 1.0's (cmp)

The clock tree's figures equal 1.0's (signoff-07): the ECO touched no net of the tree. The first try of these checks
ran the parasitics' extraction and the checks side by side in one ``make -j4``; two makes of their own then rewrote
1.0's stage stamps at once, started 1.0's routing stage again, and two syntheses of the patched RTL collided. The
outputs of 1.0 were rebuilt and compared with ``md5sum`` (10_eco.odb, final.def, final.v and final.gds unchanged),
and the view checks now follow one another in make.

Views of 1.1
------------

``make eco-views`` writes the GDS, netlist, DEF, both SPEF files, the LEF and a Liberty model and an SDC for each mode
and corner into ``build/eco/views``, with the same scripts as 1.0's and the ECO's database. The LEF is byte for byte
1.0's, as a metal-only change inside the block should leave it.

From a fresh checkout
---------------------

The clone in which signoff-08 built release 1.0.1 from nothing (commit c414420) was brought to commit 7905811, and
``make -k eco-gds eco-checks eco-views eco-check-models eco-check-handoff-sdc`` ran there (1,328 s, exit 0). It made
the plan, the ECO, the GDS and the patched RTL's synthesis from that clone's own 1.0 database: ``final.def``,
``final.v`` and the synthesized reference are byte for byte those of the working build, and the GDS holds the same
layout (klayout ``LayoutDiff``). Every own check, both view checks and the LEF comparison passed again. Of
``make signoff``'s 1.1 part only the whole sign-off itself did not run in that clone; it ran on the working build's
identical files (run release-03).
