Whole sign-off run of ECO 1
===========================

Run signoff-5 was ``signoff run signoff/saluda_sme_eco1.toml -j 8 --record`` on commit 4381fb0, with the ECO
layout that ``make eco`` built from the rebuilt release 1.0 (eco-1). It took 31.6 minutes and wrote the ECO's rows
of ``runs/signoff.csv``. The verdict::

    PASS  frozen       7 of 7 items passed
    PASS  goals        14 of 14 items passed
    SIGNOFF PASS saluda_sme_eco1: 31 passed; not applicable: levels, faults, record

The ``[frozen]`` check compared the ECO's DEF with release 1.0's and found no change of ports, pins, pin order,
outline, placement or clock tree beyond the excepted registers and dead gates. It counts a renamed register as
removed and added:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``cells_added``
     - 28 (16 new cells and 12 registers under their patched names)
   * - ``cells_removed``
     - 22 (4 registers, 6 dead gates and the 12 old names)
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
   * - ``nets_rerouted``
     - 87 (the 48 nets that the edit touched, the 2 of the hold step, and others whose wires the router changed)

Release 1.0 against ECO 1, both from the whole sign-off run (signoff-4 and signoff-5):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup slack, slow, ``func``
     - +0.314 ns
     - +0.314 ns (goal at least +0.294)
   * - hold slack, fast, ``func`` and ``shift``
     - +0.003 ns (``A_DIN[17]``)
     - +0.035 ns (``A_DIN[5]``; ``A_DIN[17]`` now +0.084), goal at least +0.020
   * - setup slack, slow, ``shift``
     - +24.528 ns
     - +24.528 ns
   * - cell area
     - 2.3204 mm2
     - 2.3204 mm2
   * - signal wire
     - 6.4405 m
     - 6.4411 m
   * - power on the workload
     - 47.74 mW at the typical corner
     - 38.64 mW at the slow corner
   * - static drop, VDD / VSS
     - 0.096% / 0.135% at the typical corner
     - 0.10% / 0.13% at the slow corner (1.07 mV / 1.45 mV)
   * - cycles per shot, latency
     - 1,025, 12
     - 1,025, 12
   * - coverage, lines / branches
     - 100% / 99.8%
     - 100% / 99.8% (430 of 431; the ``test_mode`` bypass)
   * - mutants, all / control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - synthesized cells (the equivalence reference)
     - 110,601
     - 109,884 for the patched RTL; the layout keeps release 1.0's cells but 10, plus 16

Power is lower at the slow corner than at the typical one because the cells' internal energy falls with the supply
(1.08 V against 1.20 V) more than leakage rises (0.15 mW). The crossing check passes with the new synchronizer of the
fabric reset level listed, and the equivalence and RTL checks compare the ECO netlist with the patched RTL and its
synthesis.

Worst paths (``make worst-paths``):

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

Not checked by this run: the kit's extra DRC rules and metal density (as in release 1.0), and the ECO's three new
flops in a scan shift, which are on no chain.
