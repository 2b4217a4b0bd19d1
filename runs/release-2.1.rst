Release 2.1 from a clean checkout
=================================

Run release-2.1 was ``make signoff`` in a fresh clone of commit 29ced36, with an empty home folder and only the
tool paths set: release 1.1 rebuilt from its commit up to its power grid (for the pins and the ``[frozen]`` start),
then release 2.1 from its RTL through the whole flow, the ECO stage and the hand-off views, the whole sign-off
command on ``signoff/saluda_sme.toml`` with the release bars (``--release``, eight cores), then the project's own
checks and reports. It took 45.2 minutes of wall time.

The sign-off command's verdict::

    PASS  frozen       4 of 4 items passed
    PASS  goals        14 of 14 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS saluda_sme: 32 passed; not applicable: levels, faults

The project's own steps ended with ``24 passed, 0 failed``. The final DEF equals, byte for byte, the one that signoff-7 judged, and every figure of the report equals signoff-7's. The ECO stage sized one buffer on a setup path
(``rebuffer23794``, ``sg13g2_buf_1`` to ``sg13g2_buf_2``, +0.235 to +0.390 ns in the flow's own timing) and found
no endpoint under its 50 ps hold margin.

A first run of the same kind on commit e3f8151 gave the same SIGNOFF PASS, but its own step
``test-report-clocks`` failed: two of its broken cases still named the fit's single gate of release 2.0, which 2.1
replaced. The cases were mended (commit 29ced36, no change to the design or flow) and the run was made again.

Release 2.0 against release 2.1
-------------------------------

Release 2.0's figures are from its whole sign-off run (signoff-6), its power table (runs/, power-1) and its clock
report, release 2.1's from this run. Power and drop are at the slow corner on the same workload, whose testbench
and model are release 2.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - power, workload, slow corner
     - 41.57 mW
     - 21.73 mW
   * - flops
     - 23.39 mW
     - 10.26 mW
   * - clock tree ahead of the gates
     - 5.04 mW, 551 cells
     - 2.12 mW, 182 cells
   * - clock tree behind the gates
     - 5.94 mW, 2,392 cells
     - 2.59 mW, 3,530 cells
   * - clock gates
     - 0.18 mW, 98 gates
     - 0.26 mW, 156 gates and 24 spare gates
   * - combinational
     - 3.22 mW
     - 2.67 mW
   * - macros
     - 3.81 mW
     - 3.81 mW
   * - largest units (total, with their clock buffers)
     - ``u_ingress`` 4.74, ``u_calib`` 4.63, ``u_pager`` 2.91, ``u_post`` 2.49, ``u_average`` 2.41,
       ``u_projection`` 2.27 mW
     - ``u_calib`` 4.68, ``u_ingress`` 3.73, ``gen_lane[0]`` 1.02, ``u_column_sum`` 0.74, ``u_segmenter`` 0.52,
       ``u_spike_table`` 0.51 mW
   * - clock tree cells
     - 2,943
     - 3,712
   * - ``clk`` latency at the slow corner (skew)
     - 1.544 to 2.042 ns (0.498 ns)
     - 1.232 to 1.686 ns (0.455 ns)
   * - ``clk`` latency at the fast corner (skew)
     - 0.708 to 0.896 ns (0.188 ns)
     - 0.582 to 0.766 ns (0.183 ns)
   * - ``fab_clk`` latency, slow and fast
     - 0.528 to 0.543 ns, 0.227 to 0.233 ns
     - 0.727 to 0.757 ns, 0.313 to 0.330 ns
   * - ``scan_en`` tree
     - 25 levels, worst slew 1.2 ns
     - 7 levels, worst slew 0.681 ns
   * - unit regions
     - 16, planned from the data flow
     - none
   * - routed wire
     - 9.02 m
     - 6.38 m
   * - gcell edges over capacity at placement
     - 15
     - 0
   * - setup, slow, ``func``
     - +0.463 ns
     - +0.280 ns
   * - hold, fast, ``func`` and ``shift``
     - +0.042 ns
     - +0.056 ns
   * - egress outputs at placement
     - 3.1 ns inside the budget
     - 2.76 ns inside the budget
   * - static drop, VDD and VSS
     - 0.085% and 0.096%
     - 0.066% and 0.055%
   * - cells, sign-off count (flow's synthesis)
     - 105,112 (105,121)
     - 99,550 (99,559)
   * - starting utilization on the frozen outline
     - 57.11%
     - 56.32%
   * - spare cells
     - none
     - 384 in 24 groups, 48 of them registers
   * - flops, on scan chains
     - 16,411, all
     - 16,460, of which the 16,412 functional flops; the 48 spare registers are on none
   * - shot rate, latency
     - 1,025 cycles a shot, 12 cycles
     - 1,025 cycles a shot, 12 cycles
   * - coverage, mutants
     - 100%, 100%; 30/30, 17/20
     - 100%, 100%; 29/30, 18/20

Worst paths
-----------

From the slack check of this run::

    setup/func/slow         0.28015 ns   u_divider.next_unit[0]$_DFFE_PP0P_/Q to u_divider.gen_unit[2].remainder[9]$_DFF_P_/D
    hold/func/fast          0.056197 ns  u_fabric_cdc.command_valid$_DFFE_PP0P_/Q to u_regs.fab_address[7]$_DFFE_PP0P_/SCD
    hold/shift/fast         0.056189 ns  u_fabric_cdc.command_valid$_DFFE_PP0P_/Q to u_regs.fab_address[7]$_DFFE_PP0P_/SCD
    output_setup/func/slow  2.7203 ns    u_record_out.output_entry[56]$_DFF_PP0_/Q to rec_data[56]
    removal/func/fast       0.1312 ns    fab_rst_n to u_fabric_cdc.response_rdata[4]$_DFF_PN0_/RESET_B

The setup path is the divider's remainder step, as in release 2.0. Hold binds on a scan input of the settings block.

Layout
------

.. image:: images/route.png
   :width: 700

The gcell figure of 2.1 first stood here as 4. It came from a router report left by an earlier run, because the
router writes none when no edge is over capacity. The placement stage now counts the edges itself, and 2.1's
placement has none (runs/, place-4).

What was not run
----------------

- The kit's extra DRC rules did not run in this run. They ran apart on the same layout afterwards, with no marker
  (drc-extra-4). No density check has run, and the block carries no fill.
- No gate-level simulation with delays was made.
