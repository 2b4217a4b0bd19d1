Whole sign-off run of release 3.1
=================================

Run signoff-10 was ``signoff run signoff/saluda_sme_eco2.toml -j 8 --record`` on commit 6439962 with the goal that
records ``nets_rerouted`` (committed after it), with release 3.0's
final layout built by ``make finish``, the change built on it by ``make eco``, the patched sources and their
synthesis under ``build/eco``, and the views of the change's layout. It took 19 minutes and wrote the rows of
``saluda_sme_eco2`` in ``runs/signoff.csv``, which the command's record check compares with later runs of this
configuration. The verdict::

    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       15 of 15 items passed
    PASS  goals        19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS saluda_sme_eco2: 31 passed; not applicable: levels, faults, record

Two whole runs of the same configuration came before it. The first failed three checks and passed the other 29:
``lock``, since the specification's limits had gained the frozen die width and height of release 3.0 (copied in
after it); ``rebuilt``, since the committed models were still release 3.0's; and ``record``, since
``runs/signoff.csv`` had no row for this configuration. The second, on commit ff2c69a, passed 31 checks and wrote
the rows with the same figures as this one; the goal without a bound that records ``nets_rerouted`` came after it.

The goals of the change (some lines)::

    nets_rerouted = 39, with no bound
    cells_added                 0 (at most 0)
    cells_removed               0 (at most 0)
    cells_resized               0 (at most 0)
    cells_moved                 0 (at most 0)
    eco_setup_func_slow_ns      0.45552 (at least 0.2)
    hold_func_fast_margin_ns    0.051875 (at least 0.02)
    hold_shift_fast_margin_ns   0.051875 (at least 0.02)

The ``[frozen]`` check compared the final DEF with release 3.0's, rebuilt by ``make finish``: 0 changes of ports,
pins, pin order, outline, placement, base layers and clock tree, and 0 changes on Via3, Metal4, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2. It counts 39 nets rerouted (``nets_rerouted``).

The worst paths, from the slack check, are release 3.0's (signoff-9), within 12 ps::

    setup/func/slow   0.45552 ns   u_calib.gen_macro[3].u_sram.u_macro/A_DOUT[23] to u_calib.read_data[215]$_DFF_P_/D
    hold/func/fast    0.051875 ns  u_average.macro_write_data[55]$_DFF_P_/Q to u_average.gen_macro[0].u_sram.u_macro/A_DIN[55]
    hold/shift/fast   0.051875 ns  u_average.macro_write_data[55]$_DFF_P_/Q to u_average.gen_macro[0].u_sram.u_macro/A_DIN[55]
    output_setup/func/slow  2.4154 ns  u_record_out.output_entry[56]$_DFF_PP0_/Q to rec_data[56]
    removal/func/fast 0.16271 ns   fab_rst_n to u_fabric_cdc.request$_DFFE_PN0P_/RESET_B

The testbench, coverage and mutants ran on the patched copy of the RTL and testbench. Coverage is 100% of 1,428
lines and 403 branches; mutants 29 of 30 and 18 of 20 caught, the same three survivors as release 3.0 and no new
one. ``equiv`` compares the change's netlist with the patched RTL resynthesized (104,982 cells by the command's
count), and ``rtl`` with the patched RTL, 675 of 54,739 compare points on random cycles as before.

Other figures: 2.080 mm2 of placed cells, as release 3.0; 7.148 m of wire against 7.140 m; static drop 0.0738% on
VDD and 0.0694% on VSS on the workload; 22.30 mW on the workload at the slow corner (10.49 mW in flops, 5.35 mW in
the clock tree, 2.66 mW combinational, 3.80 mW in the macros, 0.14 mW of it leakage), as release 3.0 to 0.01 mW. The
DRC leaves out the kit's extra rules on a design of this size, as for release 3.0.
