Whole sign-off run of release 3.2
=================================

Run signoff-11 was ``signoff run signoff/saluda_sme.toml -j 8 --record`` on commit 7d18440, with release 3.2's
final layout built by ``make finish``, the copy of the sources with the patched testbench under ``build/src``, and
the views of that layout. It took 39 minutes, beside the density run and the DRC with the extra rules, and wrote
the rows of ``saluda_sme`` in ``runs/signoff.csv`` in place of release 3.0's, which the command's record check
compares with later runs of this configuration. The verdict::

    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       2 of 2 items passed
    PASS  goals        19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS saluda_sme: 31 passed; not applicable: levels, faults, record

A whole run of the same configuration came before it, on commit a322ca3. It failed two checks and passed the other
30: ``rebuilt``, since the committed models were still release 3.1's (committed next, 7d18440), and ``record``,
since ``runs/signoff.csv`` held release 3.0's figures, which differ from 3.2's in power, hold and five other
figures. Its figures were those of this run.

The worst paths, from the slack check::

    setup/func/slow     0.28767 ns  u_divider.magnitude_divisor[0]$_DFF_P_/Q to u_divider.gen_unit[1].remainder[64]$_DFF_P_/D
    hold/func/fast      0.034048 ns u_calib.fabric_wdata[16]$_DFF_P_/Q to u_calib.gen_macro[3].u_sram.u_macro/A_DIN[48]
    hold/shift/fast     0.034048 ns (the same path)
    output_setup/func/slow  2.4421 ns  u_record_out.output_entry[3]$_DFF_PP0_/Q to rec_data[3]
    removal/func/fast   0.10939 ns  fab_rst_n to u_ahb.error_first_q$_DFF_PN0_/RESET_B
    setup/shift/slow    26.756 ns   scan_en to u_projection.u_gate_buffer.u_cell/SCE

Against release 3.0 (signoff-9, as recorded in ``runs/signoff.csv`` before this run):

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.2
   * - setup, func, slow
     - +0.456 ns (calibration read)
     - +0.288 ns (divider step)
   * - hold, func and shift, fast
     - +0.052 ns (average macro data pin)
     - +0.034 ns (calibration macro data pin)
   * - power, workload, slow
     - 22.30 mW
     - 23.23 mW
   * - cells, sign-off command's synthesis
     - 104,988
     - 105,047 (100,790 without buffers and ties, against at most 157,500)
   * - placed cell area
     - 2.080 mm2
     - 2.078 mm2
   * - wire
     - 7.140 m
     - 7.245 m
   * - static drop, VDD and VSS
     - 0.074% and 0.069%
     - 0.075% and 0.063%

Release 3.2 is a new layout of a netlist that differs from 3.0's by the ``CONFIG`` logic and the crossing's mend,
so the placement, the clock tree and the repairs are new. Setup now ends on a divider step, which the flow's own
extraction timed at +0.427 ns after routing, 0.14 ns better than sign-off: an ``sg13g2_inv_1`` that repair put on
the divisor register's output drives 75 fF at a slew of 0.39 ns. The ECO stage sizes drivers only on paths under
0.35 ns by the flow's timing, so it passed this one by. A trial that raised that bar to 0.5 ns sized eight more
buffers but not this inverter, whose slew the flow reads under the stage's 0.3 ns limit, and was not kept. The power
rises mainly in the clock tree ahead of the clock gates (310 cells and 3.18 mW against 156 and 2.41 mW), since the
placement split 39 gates by cluster against 65 (interface, section "Clocks"). Every goal holds: setup at least
+0.20 ns, hold at least +20 ps in both modes, power at most 35 mW.

The testbench, coverage and mutants ran on the copy of the RTL with the patched testbench. Coverage is 100% of
1,425 lines and 400 branches, and mutants 29 of 30 and 18 of 20 caught, the same three survivors as before and no
new one. ``rtl`` proves the final netlist's outputs, clocks, resets and macro inputs equal to the RTL, with 674 of
54,739 compare points, the lane products, on random cycles. The DRC leaves out the kit's extra rules on a design of
this size, which ran apart (drc-extra-7, no marker).
