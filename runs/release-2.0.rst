Release 2.0 from a clean checkout
=================================

Run release-2.0 was ``make signoff`` in a fresh clone of commit a92b515, with an empty home folder and only the
tool paths set: release 1.1 rebuilt from its commit up to its power grid (for the pins and the ``[frozen]`` start),
then release 2.0 from its RTL through the whole flow, the ECO stage and the hand-off views, the whole sign-off
command on ``signoff/saluda_sme.toml`` with the release bars (``--release``, eight cores), then the project's own
checks and reports. It took 41.0 minutes of wall time.

The sign-off command's verdict::

    PASS  frozen       4 of 4 items passed
    PASS  goals        13 of 13 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS saluda_sme: 32 passed; not applicable: levels, faults

The project's own steps ended with ``20 passed, 0 failed``. The final DEF equals, byte for byte, the one that
signoff-6 judged, and every figure of the report equals signoff-6's but the simulation time. The ECO stage found no
endpoint under its 50 ps hold margin in the flow's own timing, so it added no cell and rerouted no net.

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are from its whole sign-off run (signoff-5) and its rebuilt place stage, release 2.0's from
this run. Power and drop are at the slow corner on each release's own workload: release 1.1's sent six shots of 4
to 30 spikes with gaps between them, release 2.0's sends eight shots back to back, each filling the table.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - ``SPIKE_DEPTH``
     - 12
     - 27
   * - synthesized cells (the flow's synthesis)
     - 109,884
     - 105,121
   * - placed cells, ``u_divider``
     - 44,410
     - 25,054
   * - placed cells, ``u_spike_table``
     - 10,689
     - 24,230
   * - placed cells, ``u_moments``
     - 14,026
     - 14,453
   * - placed cells, ``gen_lane``
     - 12,995
     - 13,121
   * - placed cells, ``u_segmenter``
     - 8,772
     - 8,735
   * - placed cells, ``u_fit``
     - 1,294
     - 1,334
   * - placed cells, other units
     - 31,521
     - 32,241
   * - placed cells, total at the place stage
     - 123,707
     - 119,168
   * - starting utilization on the frozen outline
     - 61.83%
     - 57.11%
   * - cell area after routing
     - 2.320 mm2
     - 2.065 mm2
   * - setup slack, slow, ``func``
     - +0.314 ns
     - +0.463 ns
   * - hold slack, fast, ``func`` / ``shift``
     - +0.035 / +0.035 ns
     - +0.042 / +0.042 ns
   * - setup slack, slow, ``shift``
     - +24.528 ns
     - +21.931 ns
   * - worst egress output slack at placement (budget 4.6 ns)
     - 1.8 ns
     - 3.1 ns
   * - power on the workload, slow corner
     - 38.64 mW
     - 41.57 mW
   * - static drop, VDD / VSS, slow corner
     - 0.10% / 0.13%
     - 0.085% / 0.096%
   * - signal wire
     - 6.441 m
     - 9.022 m
   * - cycles per shot (workload)
     - 1,025, headers only
     - 1,025, the worse of headers and ``rec_last``
   * - column-to-bin latency
     - 12
     - 12
   * - record words per shot, at most
     - 29
     - 59
   * - flops on scan chains
     - all but 3
     - all 16,411
   * - coverage, lines / branches
     - 100% / 99.8%
     - 100% / 100%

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

Layout
------

.. image:: images/route.png
   :width: 700

Not run here: the kit's extra DRC rules, which ran apart on the same layout with no marker (drc-extra-3), density, and a
gate-level run with delays.
