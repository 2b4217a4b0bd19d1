Whole sign-off run of release 3.0
=================================

Run signoff-9 was ``signoff run signoff/saluda_sme.toml -j 8 --record`` on commit b8ac5c1, with the layout that
``make finish`` built from the RTL frozen for release 3.0 (commit f361ecf, ``SPIKE_DEPTH`` 33) and the views of that
layout. It took 26 minutes and wrote ``runs/signoff.csv``, whose figures the command's record check compares with
later runs. The verdict::

    PASS  frozen       2 of 2 items passed
    PASS  goals        14 of 14 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS saluda_sme: 31 passed; not applicable: levels, faults, record

The goals include the specification's outline range for release 3.0 and the project's frozen die width and height
(some lines)::

    recovered_die_area_um2/min  5.7619e+06 (at least 5.45e+06)
    recovered_die_area_um2/max  5.7619e+06 (at most 5.95e+06)
    die_aspect_ratio/min        1.6002 (at least 1.58)
    die_width_um/min            3036.5 (at least 3036.4)
    die_height_um/max           1897.6 (at most 1897.7)
    power_mw                    22.3 (at most 35)
    hold_func_fast_margin_ns    0.051887 (at least 0.02)
    hold_shift_fast_margin_ns   0.051886 (at least 0.02)

The worst paths, from the slack check::

    setup/func/slow   0.45554 ns   u_calib.gen_macro[3].u_sram.u_macro/A_DOUT[23] to u_calib.read_data[215]$_DFF_P_/D
    hold/func/fast    0.051887 ns  u_average.macro_write_data[55]$_DFF_P_/Q to u_average.gen_macro[0].u_sram.u_macro/A_DIN[55]
    hold/shift/fast   0.051886 ns  u_average.macro_write_data[55]$_DFF_P_/Q to u_average.gen_macro[0].u_sram.u_macro/A_DIN[55]
    output_setup/func/slow  2.4154 ns  u_record_out.output_entry[56]$_DFF_PP0_/Q to rec_data[56]
    removal/func/fast 0.16259 ns   fab_rst_n to u_fabric_cdc.request$_DFFE_PN0P_/RESET_B

The worst setup path is now the calibration read, which the macro's clock-to-output sets and the specification
budgets at about 0.9 ns before derates, and no longer the divider's pointer (release 2.1: +0.280 ns from
``u_divider.next_unit[0]``). The worst hold path moved from a scan input of ``u_regs`` into an average macro's data
pin, 4 ps lower than release 2.1's and 32 ps over the goal.

The ``[frozen]`` check compared the final DEF with release 2.1's floorplan, rebuilt from 29ced36, and found 0
changes of ports and pin order. Its other figures count the new netlist against 2.1's (35,615 cells added, 12,699
removed) and are not judged.

Other figures: 104,988 cells by the command's count of the synthesized netlist (the flow's count is 104,997), 100,564
without buffers and ties; 2.080 mm2 of placed cells; 7.14 m of wire; static drop 0.0738% on VDD and 0.0693% on VSS on
the workload; coverage 100% of lines and branches; mutants 29 of 30 and 18 of 20 caught, the three survivors of release
2.1 and no new one. The power of 22.30 mW by kind: 10.49 mW in flops, 5.35 mW in the clock tree, 2.66 mW combinational
and 3.81 mW in the macros, of which 0.14 mW is leakage.
