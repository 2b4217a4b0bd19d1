Release 3.0 from a clean checkout
=================================

Run release-3.0 was ``make signoff`` in a fresh clone of commit 5238b0e, with an empty home folder and only the
tool paths set: release 1.1 rebuilt from its commit up to its power grid and release 2.1 from its commit up to its
floorplan (for the pin order and the ``[frozen]`` start), then release 3.0 from its RTL through the whole flow, the
ECO stage and the hand-off views, the whole sign-off command on ``signoff/saluda_sme.toml`` with the release bars
(``--release``, eight cores), then the project's own checks and reports. It took 46.5 minutes of wall time.

The sign-off command's verdict::

    PASS  frozen       2 of 2 items passed
    PASS  goals        14 of 14 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS saluda_sme: 32 passed; not applicable: levels, faults

The project's own steps ended with ``24 passed, 0 failed``. The final DEF equals, line for line apart from its date, the
one that signoff-9 judged, and every figure of the report equals signoff-9's but the bench's run time. The ECO stage
found no setup path under its 0.35 ns margin and no endpoint under its 50 ps hold margin, so it changed nothing.

Release 2.1 against release 3.0
-------------------------------

Release 2.1's figures are from its clean-checkout run (release-2.1), its whole sign-off run (signoff-7) and its
clock report (runs/, clock-2 and clock-3), release 3.0's from this run and its reports. Power and drop are at the
slow corner on the same workload, whose testbench and model are release 2.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - ``SPIKE_DEPTH``
     - 27
     - 33
   * - cells, sign-off count (flow's synthesis)
     - 99,550 (99,559)
     - 104,988 (104,997)
   * - die
     - 3139.20 x 1961.82 um, 6.159 mm2
     - 3036.48 x 1897.56 um, 5.762 mm2
   * - core
     - 3098.88 x 1916.46 um, 507 rows of 6,456 sites
     - 2996.16 x 1852.20 um, 490 rows of 6,242 sites
   * - starting utilization
     - 56.32% (outline sized for release 1.0's netlist)
     - 61.97% (outline sized at this release's RTL freeze)
   * - placed cell area
     - 1.96 mm2
     - 2.08 mm2
   * - routed wire
     - 6.38 m
     - 7.14 m
   * - gcell edges over capacity at placement
     - 0
     - 0
   * - setup, slow, ``func``
     - +0.280 ns, divider pointer to a unit's remainder
     - +0.456 ns, calibration macro read to its read-data register
   * - hold, fast, ``func`` and ``shift``
     - +0.056 ns, into a scan input of ``u_regs``
     - +0.052 ns, into a data pin of an average macro
   * - egress outputs, slow
     - 2.72 ns inside the budget
     - 2.42 ns inside the budget
   * - power, workload
     - 21.73 mW
     - 22.30 mW
   * - flops
     - 10.26 mW
     - 10.49 mW
   * - clock tree ahead of the gates
     - 2.12 mW, 182 cells
     - 2.41 mW, 156 cells
   * - clock gates
     - 0.26 mW, 156 live and 24 held
     - 0.35 mW, 227 live (65 of them copies) and 24 held
   * - clock tree behind the gates
     - 2.59 mW, 3,530 cells
     - 2.62 mW, 3,722 cells
   * - combinational
     - 2.67 mW
     - 2.63 mW
   * - macros
     - 3.81 mW
     - 3.81 mW
   * - clock tree cells, both clocks
     - 3,712
     - 3,878
   * - gates more than 50 um from their registers' middle
     - 19 of 156
     - 3 of 227
   * - ``clk`` latency, slow (skew)
     - 1.232 to 1.686 ns (0.455 ns)
     - 1.350 to 1.818 ns (0.467 ns)
   * - ``clk`` latency, fast (skew)
     - 0.582 to 0.766 ns (0.183 ns)
     - 0.601 to 0.798 ns (0.197 ns)
   * - ``fab_clk`` latency, slow and fast
     - 0.727 to 0.757 ns, 0.313 to 0.330 ns
     - 0.684 to 0.728 ns, 0.289 to 0.308 ns
   * - ``scan_en`` tree
     - 7 levels, 2,401 buffers, worst slew 0.681 ns
     - 7 levels, 2,541 buffers and inverters, worst slew 0.408 ns
   * - static drop, VDD and VSS
     - 0.066% and 0.055%
     - 0.074% and 0.069%
   * - spare cells
     - 384 in 24 groups, 48 of them registers
     - the same, on a grid over the smaller core
   * - flops, on scan chains
     - 16,460, of which the 16,412 functional flops
     - 17,398, of which the 17,350 functional flops; the 48 spare registers on none
   * - shot rate, latency
     - 1,025 cycles a shot, 12 cycles
     - 1,025 cycles a shot, 12 cycles
   * - coverage, mutants
     - 100%, 100%; 29/30, 18/20
     - 100%, 100%; 29/30, 18/20

Worst paths
-----------

From the slack check of this run::

    setup/func/slow         0.45554 ns   u_calib.gen_macro[3].u_sram.u_macro/A_DOUT[23] to u_calib.read_data[215]$_DFF_P_/D
    hold/func/fast          0.051887 ns  u_average.macro_write_data[55]$_DFF_P_/Q to u_average.gen_macro[0].u_sram.u_macro/A_DIN[55]
    hold/shift/fast         0.051886 ns  u_average.macro_write_data[55]$_DFF_P_/Q to u_average.gen_macro[0].u_sram.u_macro/A_DIN[55]
    output_setup/func/slow  2.4154 ns    u_record_out.output_entry[56]$_DFF_PP0_/Q to rec_data[56]
    removal/func/fast       0.16259 ns   fab_rst_n to u_fabric_cdc.request$_DFFE_PN0P_/RESET_B

The setup path is the calibration read, which the 1,024-word macro's clock-to-output sets. The divider's pointer,
release 2.1's worst path, is off every worst path: each unit loads from a register of its own (review table, X2).

Layout
------

.. image:: images/route.png
   :width: 700

Checks run apart
----------------

The kit's extra DRC rules, which the sign-off command leaves out at this size, are not part of this run. They ran apart
on the same layout with no marker (drc-extra-5), and so did the density deck (density-2).
