Whole sign-off run of release 2.0
=================================

Run signoff-6 was ``signoff run signoff/saluda_sme.toml -j 8 --record`` on commit e048849, with the layout that
``make finish`` built from the RTL of release 2.0 (place-2's flow) and the views of that layout. It took 24.3
minutes and wrote ``runs/signoff.csv``. The verdict::

    PASS  frozen       4 of 4 items passed
    PASS  goals        13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS saluda_sme: 31 passed; not applicable: levels, faults, record

The ``[frozen]`` check compared the final DEF with release 1.1's, rebuilt from db56212 up to its power grid, and
found 0 changes of ports, pins, pin order and outline. Its other figures (34,959 cells added, 18,988 removed) only
say that the netlist is new.

Release 1.1 against release 2.0, both from whole sign-off runs (signoff-5 and signoff-6). Power and drop are at the
slow corner on each release's own workload: release 1.1's sent six shots of 4 to 30 spikes with gaps, release
2.0's sends eight shots back to back with a full table each.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - synthesized cells, ``SPIKE_DEPTH``
     - 109,884, 12
     - 105,112, 27
   * - setup slack, slow, ``func``
     - +0.314 ns
     - +0.463 ns
   * - hold slack, fast, ``func`` and ``shift``
     - +0.035 ns
     - +0.042 ns (goal at least +0.020)
   * - setup slack, slow, ``shift``
     - +24.528 ns
     - +21.931 ns
   * - cell area
     - 2.3204 mm2
     - 2.0652 mm2
   * - signal wire
     - 6.4411 m
     - 9.0216 m
   * - power on the workload, slow corner
     - 38.64 mW
     - 41.57 mW (clock tree 11.15, flops 23.39, macros 3.81)
   * - static drop, VDD / VSS, slow corner
     - 0.10% / 0.13%
     - 0.085% / 0.096% (0.92 mV / 1.04 mV)
   * - cycles per shot, latency
     - 1,025 (headers only), 12
     - 1,025 (headers and ``rec_last``), 12
   * - coverage, lines / branches
     - 100% / 99.8%
     - 100% / 100%
   * - mutants, all / control
     - 30 of 30 / 17 of 20
     - 30 of 30 / 17 of 20

The wire grew with the unit regions (place-2), and with it the power of the clock tree and of the nets, while the
smaller divider took 0.26 mm2 of cells away. The workload of release 2.0 is also busier, so the two power figures
are not a like-for-like comparison.

The worst setup path runs from the divider's magnitude stage into a unit's remainder, through the load mux and the
unit's two subtractors. The worst hold paths are the projection macro's write data, as in release 1.0.

Worst paths
-----------

The project's digest (``make worst-paths``) of the sign-off command's timing reports:

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - startpoint
     - endpoint
     - path group
     - units
   * - setup, func, slow
     - +0.463
     - ``u_divider.magnitude[49]$_DFF_P_``
     - ``u_divider.gen_unit[6].remainder[40]$_DFF_P_/D``
     - clk
     - u_divider
   * - setup, func, slow
     - +0.473
     - ``u_average.average_word[96]$_DFFE_PP_``
     - ``u_average.macro_write_data[127]$_DFFE_PP_/D``
     - clk
     - u_average
   * - setup, func, slow
     - +0.482
     - ``u_divider.magnitude[88]$_DFF_P_``
     - ``u_divider.gen_unit[7].remainder[66]$_DFF_P_/D``
     - clk
     - u_divider
   * - setup, func, slow
     - +0.503
     - ``u_calib.gen_macro[3].u_sram.u_macro``
     - ``u_calib.read_data[244]$_DFF_P_/D``
     - clk
     - u_calib
   * - setup, func, slow
     - +0.518
     - ``u_calib.gen_macro[0].u_sram.u_macro``
     - ``u_calib.fabric_read_data[23]$_DFF_P_/D``
     - clk
     - u_calib
   * - hold, func, fast
     - +0.042
     - ``u_projection.macro_write_data[128]$_DFFE_PP_``
     - ``u_projection.gen_macro[2].u_sram.u_macro/A_DIN[0]``
     - clk
     - u_projection
   * - hold, func, fast
     - +0.049
     - ``u_projection.macro_write_data[129]$_DFFE_PP_``
     - ``u_projection.gen_macro[2].u_sram.u_macro/A_DIN[1]``
     - clk
     - u_projection
   * - hold, func, fast
     - +0.057
     - ``in_data[53]``
     - ``u_ingress.stage1_data[53]$_DFF_P_/D``
     - clk
     - u_ingress
   * - hold, func, fast
     - +0.059
     - ``in_data[27]``
     - ``u_ingress.stage1_data[27]$_DFF_P_/D``
     - clk
     - u_ingress
   * - hold, func, fast
     - +0.060
     - ``in_data[54]``
     - ``u_ingress.stage1_data[54]$_DFF_P_/D``
     - clk
     - u_ingress
   * - setup, shift, slow
     - +21.931
     - ``scan_en``
     - ``u_moments.partial_low[41]$_DFF_P_/SCE``
     - path delay
     - u_moments
   * - hold, shift, fast
     - +0.042
     - ``u_projection.macro_write_data[128]$_DFFE_PP_``
     - ``u_projection.gen_macro[2].u_sram.u_macro/A_DIN[0]``
     - clk
     - u_projection

Clocks
------

``make report-clocks`` on the final database (``clk`` sinks are 9 SRAMs, 14,068 flops behind clock gates and 1,831
free flops)::

    clocks slow clk: 15908 sinks, latency 1.544 to 2.042 ns, skew 0.498 ns
    clocks fast clk: 15908 sinks, latency 0.708 to 0.896 ns, skew 0.188 ns
    clocks slow fab_clk: 512 sinks, latency 0.528 to 0.543 ns, skew 0.015 ns

Not checked here: the kit's extra DRC rules and density (``[decks] extra_rules = false``), as in every earlier run.
The extra rules ran apart on the same layout and found no marker (drc-extra-3).
669 of 51,922 compare points of the sign-off command's equivalence rest on 20,000 random cycles (the lane products).
