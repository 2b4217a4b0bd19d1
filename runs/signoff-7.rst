Whole sign-off run of release 2.1
=================================

Run signoff-7 was ``signoff run signoff/saluda_sme.toml -j 8 --record`` on commit 5050dfb, with the layout that
``make finish`` built from the RTL of release 2.1 and the views of that layout. It took 26.8 minutes and wrote
``runs/signoff.csv``. The verdict::

    PASS  frozen       4 of 4 items passed
    PASS  goals        14 of 14 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS saluda_sme: 31 passed; not applicable: levels, faults, record

The goals include the power goal of the specification, at most 35 mW on the workload at the slow corner::

    goals  power_mw                  21.725 (at most 35)
    goals  hold_func_fast_margin_ns  0.056197 (at least 0.02)
    goals  hold_shift_fast_margin_ns 0.056189 (at least 0.02)

The worst paths, from the slack check::

    setup/func/slow   0.28015 ns   u_divider.next_unit[0]$_DFFE_PP0P_/Q to u_divider.gen_unit[2].remainder[9]$_DFF_P_/D
    hold/func/fast    0.056197 ns  u_fabric_cdc.command_valid$_DFFE_PP0P_/Q to u_regs.fab_address[7]$_DFFE_PP0P_/SCD
    hold/shift/fast   0.056189 ns  u_fabric_cdc.command_valid$_DFFE_PP0P_/Q to u_regs.fab_address[7]$_DFFE_PP0P_/SCD
    output_setup/func/slow  2.7203 ns  u_record_out.output_entry[56]$_DFF_PP0_/Q to rec_data[56]
    removal/func/fast 0.1312 ns    fab_rst_n to u_fabric_cdc.response_rdata[4]$_DFF_PN0_/RESET_B

The ``[frozen]`` check compared the final DEF with release 1.1's, rebuilt from db56212 up to its power grid, and
found 0 changes of ports, pins, pin order and outline, which are also release 2.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (signoff-6)
     - release 2.1 (signoff-7)
   * - synthesized cells (the command's count)
     - 105,112
     - 99,550
   * - power, workload, slow corner
     - 41.57 mW
     - 21.73 mW
   * - of it: sequential, clock, combinational, macros
     - 23.39, 11.15, 3.22, 3.81 mW
     - 10.26, 4.95, 2.70, 3.81 mW
   * - setup, slow, ``func``
     - +0.463 ns
     - +0.280 ns
   * - hold, fast, ``func`` and ``shift``
     - +0.042 ns
     - +0.056 ns
   * - static drop, VDD and VSS
     - 0.085% and 0.096%
     - 0.066% and 0.055%
   * - routed wire
     - 9.02 m
     - 6.38 m
   * - standard-cell area
     - 2.065 mm2
     - 1.964 mm2
   * - coverage, mutants
     - 100%, 100%; 30/30, 17/20
     - 100%, 100%; 29/30, 18/20

The three surviving mutants are the fit result gate's ``~hold`` stuck at 1 (new, guarded by the assertion
``fit_result_still_when_held``), the page interlock and the fit job's ready (release 2.0's, each guarded by an
assertion). The average restart survivor of 2.0 is no longer drawn, since its expression is now a gate enable.
The rtl check's proof is not complete: 671 of 51,925 compare points rest on 20,000 random cycles (the lane
products). The DRC ran without the kit's extra rules and without density.
