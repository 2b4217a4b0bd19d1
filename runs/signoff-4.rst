Closure sign-off run
====================

Run signoff-4 was the sign-off command in full, with ``--record``, on commit d02cd39 (the layout of the flow run at
0a22a34, whose netlist later commits left unchanged byte for byte). It is the first whole run with the fabric
reset released at the pin (review CR1), ``scan_en`` timed in ``shift`` (CR2), the views held by ``[[rebuilt]]``
and the locked outline goals. The verdict::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saluda_sme: 30 passed; not applicable: frozen, levels, faults, record

An earlier whole run on the same layout, without ``--record``, passed every check but the record, whose figures
the fixes had moved. A first ``--record`` run was stopped by the machine's memory limit in its IR step, because the
extra-rules DRC ran beside it, and the run above used 8 cores.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (6844f66)
     - signoff-4 (d02cd39)
   * - setup slack, slow, ``func`` (ns)
     - +0.356
     - +0.314
   * - hold slack, fast, ``func`` (ns)
     - +0.049
     - +0.003
   * - synthesized cells
     - 110,880
     - 110,601
   * - cell area (mm2)
     - 2.3217
     - 2.3204
   * - signal wire (m)
     - 6.167
     - 6.440
   * - timed endpoints
     - 87,998
     - 109,000
   * - endpoints under an exception
     - 2,596
     - 44,536
   * - exceptions
     - 10
     - 9
   * - workload power, typical (mW)
     - 48.53 (renewed after signoff-3)
     - 47.74
   * - static drop, VDD / VSS
     - under 0.1%
     - 0.096% / 0.135%
   * - mutants, all / control
     - 30 of 30, 16 of 20
     - 30 of 30, 17 of 20

The timed endpoints grew by the 21,013 ``scan_en`` pins, which ``shift`` no longer holds constant. ``scan_en`` has
an input delay on both clocks in that mode, so its ``fab_clk`` launch into the ``clk`` registers also falls under
the 40 ns bound between the asynchronous clocks, while its ``clk`` launch times them in full. That is why the
endpoints under an exception grew to 44,536. One exception fewer is the case analysis on ``scan_en`` in ``shift``.
The netlist lost the fabric reset synchronizer, so synthesis gave 279 cells fewer. Signal wire grew by 4.4%, which
was not traced further. The worst hold path moved to a calibration write-data pin at +3 ps, and the worst setup
path is still a calibration macro read.

``fab_rst_n`` is timed as recovery and removal against ``fab_clk``: removal slack is +0.129 ns at the fast corner
and recovery is not critical. The ``scan_en`` tree's worst setup slack in ``shift`` is +24.5 ns at the slow corner
(the record ``clock-1`` gives its depth and slew).

Worst paths
-----------

From ``make worst-paths`` on this run's timing reports. The units are those of the named points on each path.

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
     - +0.003
     - ``u_calib.fabric_wdata[17]$_DFF_P_``
     - ``u_calib.gen_macro[3].u_sram.u_macro/A_DIN[17]``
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
   * - setup, shift, slow
     - +24.528
     - ``scan_en``
     - ``u_calib.save_data[48]$_DFF_P_/SCE``
     - path delay
     - u_calib
   * - hold, shift, fast
     - +0.003
     - ``u_calib.fabric_wdata[17]$_DFF_P_``
     - ``u_calib.gen_macro[3].u_sram.u_macro/A_DIN[17]``
     - clk
     - u_calib

Every setup path within 0.6 ns of the worst starts at a calibration macro, whose read leaves about 0.9 ns less
than a register does. The hold paths are register-to-SRAM writes, where the SRAM's hold time on ``A_DIN`` binds.

Survivors and what was not checked
----------------------------------

The three control mutants that survive are those listed since signoff-2: the header interlock on ``page_busy``
(96), the average restart flag load (98) and the fit job's ready (102). Each is now an assertion that every bench
run checks (review table, CR5), and ``make test-assertions`` sees each assertion fail on a patch that makes its
condition arise.

The DRC ran without the kit's extra rules, which the command leaves out in a design of over 10,000 cells, and
without the density rules, since the block holds no fill. The SRAMs are the kit's black boxes in DRC and LVS. The
static drop feeds each rail at all of its TopMetal1 pins, so it is the block's share only. The proof against the
RTL rests on 20,000 random cycles for 672 of 65,407 compare points (the lane products).
