Release 1.1 from a clean checkout
=================================

Run release-1.1 was ``make signoff`` in a fresh clone of commit db56212, with an empty home folder and only the
tool paths set: release 1.0 rebuilt from the committed files, then ECO 1 on its routed database, the hand-off views
written from the ECO's database, the whole sign-off command run on ``signoff/saluda_sme_eco1.toml`` with the
release bars (``--release``, eight cores), then the project's own checks and reports. It took 44.9 minutes of wall
time and 13.5 GB at most. The flow to release 1.0's GDS took 3.5 minutes and the ECO 1.7 minutes more.

The sign-off command's verdict::

    PASS  frozen       7 of 7 items passed
    PASS  goals        14 of 14 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS saluda_sme_eco1: 32 passed; not applicable: levels, faults

The project's own steps ended with ``19 passed, 0 failed``. The rebuilt DEF of release 1.0 equals, byte for byte,
the one that this machine's earlier build of the same flow wrote and that eco-1 started from, so release 1.0
still rebuilds exactly. The ECO's DEF equals that of signoff-5, and every figure lies on the recorded one.

ECO figures
-----------

The ``[frozen]`` check compared the ECO's layout with the rebuilt release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ports, pins, pin order, outline
     - unchanged
   * - placement, clock tree
     - unchanged but for the excepted registers and dead gates
   * - ``cells_added``
     - 28 (16 new cells and 12 registers under their patched names)
   * - ``cells_removed``
     - 22 (4 registers, 6 dead gates and the 12 old names)
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
   * - ``nets_rerouted``
     - 87

Release 1.0 (run release-1.0) against release 1.1 (this run):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, slow, ``func`` (goal at least +0.294 ns)
     - +0.314 ns
     - +0.314 ns
   * - hold slack, fast, ``func`` and ``shift`` (goal at least +0.020 ns)
     - +0.003 ns
     - +0.035 ns (``A_DIN[5]`` of calibration macro 3)
   * - setup slack, slow, ``shift``
     - +24.528 ns
     - +24.528 ns
   * - cell area
     - 2.3204 mm2
     - 2.3204 mm2
   * - signal wire
     - 6.4405 m
     - 6.4411 m
   * - workload power
     - 47.74 mW at the typical corner
     - 38.64 mW at the slow corner
   * - static drop, VDD / VSS
     - 0.096% / 0.135% at the typical corner
     - 0.099% / 0.134% (1.07 mV / 1.45 mV) at the slow corner
   * - cycles per shot, latency
     - 1,025, 12
     - 1,025, 12
   * - coverage, lines / branches
     - 100% / 99.8%
     - 100% / 99.8% (430 of 431, the ``test_mode`` bypass)
   * - mutants, all / control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - reset entry run (``test=reset_entry``)
     - fails, 173 lines (writes answered OKAY lost)
     - passes
   * - die
     - 3139.20 x 1961.82 um
     - 3139.20 x 1961.82 um

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - startpoint
     - endpoint
     - path group
     - units
   * - setup, func, slow
     - +0.314
     - ``u_calib.gen_macro[1].u_sram.u_macro``
     - ``u_calib.read_data[82]$_DFF_P_/D``
     - clk
     - u_calib
   * - setup, func, slow
     - +0.316
     - ``u_calib.gen_macro[1].u_sram.u_macro``
     - ``u_calib.fabric_read_data[62]$_DFF_P_/D``
     - clk
     - u_calib
   * - setup, func, slow
     - +0.322
     - ``u_calib.gen_macro[0].u_sram.u_macro``
     - ``u_calib.fabric_read_data[26]$_DFF_P_/D``
     - clk
     - u_calib
   * - setup, func, slow
     - +0.327
     - ``u_calib.gen_macro[1].u_sram.u_macro``
     - ``u_calib.fabric_read_data[55]$_DFF_P_/D``
     - clk
     - u_calib
   * - setup, func, slow
     - +0.348
     - ``u_calib.gen_macro[1].u_sram.u_macro``
     - ``u_calib.fabric_read_data[60]$_DFF_P_/D``
     - clk
     - u_calib
   * - hold, func, fast
     - +0.035
     - ``u_calib.fabric_wdata[5]$_DFF_P_``
     - ``u_calib.gen_macro[3].u_sram.u_macro/A_DIN[5]``
     - clk
     - u_calib
   * - hold, func, fast
     - +0.070
     - ``u_average.macro_write_data[120]$_DFFE_PP_``
     - ``u_average.gen_macro[1].u_sram.u_macro/A_DIN[56]``
     - clk
     - u_average
   * - hold, func, fast
     - +0.071
     - ``u_projection.macro_write_data[59]$_DFFE_PP_``
     - ``u_projection.gen_macro[0].u_sram.u_macro/A_DIN[59]``
     - clk
     - u_projection
   * - hold, func, fast
     - +0.071
     - ``u_calib.fabric_wdata[13]$_DFF_P_``
     - ``u_calib.gen_macro[1].u_sram.u_macro/A_DIN[45]``
     - clk
     - u_calib
   * - hold, func, fast
     - +0.071
     - ``u_calib.fabric_wdata[1]$_DFF_P_``
     - ``u_calib.gen_macro[3].u_sram.u_macro/A_DIN[1]``
     - clk
     - u_calib
   * - setup, shift, slow
     - +24.528
     - ``scan_en``
     - ``u_calib.save_data[48]$_DFF_P_/SCE``
     - path delay
     - u_calib
   * - hold, shift, fast
     - +0.035
     - ``u_calib.fabric_wdata[5]$_DFF_P_``
     - ``u_calib.gen_macro[3].u_sram.u_macro/A_DIN[5]``
     - clk
     - u_calib

The own steps
-------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - floorplan and scan targets, on release 1.0's placement and on the ECO's final layout
     - pass on both, and a pin moved to the wrong edge fails
   * - scan shift through all nine chains of the ECO's netlist
     - pass (2,614 shifts, chain 1 now 2,546 flops), and a cut and a swapped chain fail
   * - four-state reset check of the patched RTL
     - pass, and the record queue without its reset fails
   * - assertion cases
     - each of the four planted faults fails its bench run on its assertion
   * - equivalence of the ECO's netlist with the patched RTL
     - pass, and one gate made an OR fails
   * - view check, both modes at both corners
     - pass (349 LEF pins, 690 figures a corner in ``func`` and 694 in ``shift``), and a moved pin, a changed arc,
       a fast model with slow outputs, a shift model without its ``scan_en`` arcs, a shift model with the
       functional name and a missing shift model fail
   * - clock and ``scan_en`` reports
     - the figures of runs/clock-1, and a database without its SRAM clock pins and one with a cut ``scan_en``
       tree fail
   * - worst-path digest
     - the paths above, and a missing and an unreadable report fail

The ECO's layout, as the README shows it. Its cells lie among the fabric logic near (1,700, 450) um, too few to see
at this scale:

.. image:: images/route.png
   :width: 600

Not checked by this run: the kit's extra DRC rules, which the release bars leave out at this size and which ran
apart on the same layout without a marker (drc-extra-2), metal density, since the block holds no fill, and a scan shift of the
ECO's three new flops, which are on no chain.
