Release 3.1 from a clean checkout
=================================

Run release-3.1 was ``make signoff`` in a fresh clone of commit 077742f, with an empty home folder and only the tool
paths set: release 1.1 rebuilt from its commit up to its power grid and release 2.1 from its commit up to its
floorplan (for the pin order), release 3.0 from its frozen RTL through the whole flow (``make finish``), then the
change (``make eco``), the patched sources and their synthesis, the hand-off views of the change's layout, the whole
sign-off command on ``signoff/saluda_sme_eco2.toml`` with the release bars (``--release``, eight cores), and the
project's own checks and reports. It took 29 minutes of wall time.

The sign-off command's verdict::

    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       15 of 15 items passed
    PASS  goals        19 of 19 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS saluda_sme_eco2: 32 passed; not applicable: levels, faults

The project's own steps ended with ``29 passed, 0 failed``: the patched testbench failing on release 3.0's RTL,
both floorplan checks and their case, the layer list, the cut write, scan shift through all nine chains of the
change's netlist, the reset check of the patched RTL, the assertion cases, the equivalence of the change's netlist
with the patched RTL, the view check, the clock and scan enable reports, the worst paths, the touched paths, the
power table and the unit connections, each with its failing case where it has one. Release 3.0's final DEF equals
the one that signoff-9 judged and release-3.0 built, byte for byte, and the change's final DEF equals the one that
signoff-10 judged; every figure of the report equals signoff-10's but the run times.

Release 3.0 against release 3.1
-------------------------------

Release 3.0's figures are from signoff-9 and release-3.0, release 3.1's from this run, ``make eco-paths`` and ``make
eco-layers`` of this run, and ``make eco-model-changes`` (eco-2). Paths are on each layout's own extraction by the
flow, the rest on the sign-off command's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - ``CONFIG`` (0x28)
     - ERROR
     - 0x00000121, read only
   * - cells: added, removed, moved, sized
     - n/a
     - 0, 0, 0, 0 (``[frozen]``: placement, base layers and clock tree unchanged)
   * - spare gates used
     - none of 216
     - 18 in groups 2, 3 and 8, and two tie-high cells for the bits at 1
   * - nets rerouted
     - n/a
     - 39 (38 touched by the edit, and the closed gate's clock of group 8)
   * - layers changed
     - n/a
     - Metal1 (Via1 pads only), Via1, Metal2, Via2, Metal3; Via3 to TopMetal2 unchanged
   * - router violations, DRC, antennas, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean (one antenna bridged on metal by the router, no diode)
   * - setup, slow, ``func``
     - +0.456 ns, calibration macro read to its read-data register
     - +0.456 ns, the same path
   * - hold, fast, ``func`` and ``shift``
     - +0.052 ns, into a data pin of an average macro
     - +0.052 ns, the same path
   * - ``CONFIG`` read into the response register, slow setup (worst bit)
     - +3.345 ns (bit 8, the old read path)
     - +1.510 ns (bit 5, through group 8's mux)
   * - the same, fast hold (worst bit)
     - +0.278 ns (bit 5)
     - +0.292 ns (bit 8)
   * - address decode into the slave's state registers, slow setup
     - +8.615 ns (``wait_start_q``)
     - +7.899 ns (``wait_start_q``)
   * - the same, fast hold
     - +0.239 ns (``fifo_write_q``)
     - +0.239 ns (``fifo_write_q``)
   * - timing models at the AHB pins, slow corner
     - ``ahb_haddr[2]``, ``[3]`` setup 1.43 ns
     - 2.26 and 2.27 ns; every other figure within 25 ps
   * - power, workload, slow corner
     - 22.30 mW
     - 22.30 mW
   * - static drop, VDD and VSS
     - 0.074% and 0.069%
     - 0.074% and 0.069%
   * - routed wire
     - 7.140 m
     - 7.148 m
   * - cells by the sign-off command's count of the synthesized netlist
     - 104,988
     - 104,982 (the patched RTL resynthesized; the layout keeps 3.0's cells)
   * - coverage, mutants
     - 100%, 100%; 29/30, 18/20
     - 100%, 100%; 29/30, 18/20, on the patched RTL and testbench
   * - ports, pins, pin order, outline, LEF abstract
     - frozen at 3.0's RTL freeze
     - unchanged (``[frozen]``; the LEF equal byte for byte)

Worst paths
-----------

From the slack check of this run, the same as release 3.0's::

    setup/func/slow         0.45552 ns   u_calib.gen_macro[3].u_sram.u_macro/A_DOUT[23] to u_calib.read_data[215]$_DFF_P_/D
    hold/func/fast          0.051875 ns  u_average.macro_write_data[55]$_DFF_P_/Q to u_average.gen_macro[0].u_sram.u_macro/A_DIN[55]
    hold/shift/fast         0.051875 ns  u_average.macro_write_data[55]$_DFF_P_/Q to u_average.gen_macro[0].u_sram.u_macro/A_DIN[55]
    output_setup/func/slow  2.4154 ns    u_record_out.output_entry[56]$_DFF_PP0_/Q to rec_data[56]
    removal/func/fast       0.16271 ns   fab_rst_n to u_fabric_cdc.request$_DFFE_PN0P_/RESET_B

Not run here: the kit's extra DRC rules, which the sign-off command leaves out on a design of this size (run apart
on the same layout, drc-extra-6: 862 rules, no marker), and the density deck (the block carries no fill; density-2
measured release 3.0).

Layout
------

.. image:: images/route.png
   :width: 600
