First whole sign-off run
========================

Run signoff-1 was the sign-off command in full, both modes at the slow, typical and fast corners, on the layout
of route-1 (commit 4292cc5): 27 checks passed and three failed.

::

    FAIL  structure    4 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
            fail drivers: 9 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
    FAIL  slack        37 of 39 items passed
            fail hold/func/fast_1p32V_m40C: -0.001206 ns (at least 0), u_calib.fabric_wdata[26]$_DFF_P_/Q to
            u_calib.gen_macro[3].u_sram.u_macro/A_DIN[26]; 1 of 42828 endpoints miss, by 0.001206 ns in all
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for saluda_sme: run once with --record, and commit it

Causes and fixes:

- ``scan_out``: the stitcher moved each scan output to the end of its chain but left the buffer that synthesis had
  put between the RTL's tie cell and the port, driving a net of the port's name. The stitcher now removes that
  driver chain back to the tie (commit 585081b).
- ``ahb_htrans[0]``: the slave treats SEQ and NONSEQ alike, so the bit is read by nothing. It is listed under
  ``[[allow]]`` with that reason.
- Hold: one SRAM data input missed by 1.2 ps at the fast corner with minimum RC, against +31 ps in the flow's own
  extraction. The layout rebuilt with the stitcher fix met it: +48.6 ps in a run of the command's slack check
  alone.
- Record: the next whole run writes ``runs/signoff.csv``.

The other checks passed, among them:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - bench, 12 runs
     - 1,025 cycles per shot, 12 cycles latency
   * - coverage
     - 100% of lines, 99.8% of branches
   * - mutants
     - 30 of 30 over all modules, 16 of 20 in control logic
   * - gate-level simulation
     - every run on the synthesized and the final netlist, from three random starts and all ones
   * - equivalence, RTL
     - proved with ``scan_en`` at 0; 672 of 65,413 points (the lanes' product registers) rest on random cycles
   * - crossings
     - six listed crossings, structure as declared
   * - setup slack, slow corner
     - +0.229 ns
   * - clock skew, latency, slew
     - 0.239 ns, 2.109 ns, 69 ps
   * - power, workload run
     - 45.95 mW (clock 14.08 mW, macros 4.26 mW)
   * - static IR drop
     - 0.08% (0.93 mV), fed at the TopMetal1 supply pins
   * - routing, DRC, LVS, antenna
     - no violation (DRC without the kit's extra rules, which a design of over 10,000 cells may leave out)

Two mutants of the control draw survived, both in the ingress:

- ``stage1_valid`` stuck at 1 in ``stage1_valid & stage1_first``. The testbench drives random ``in_first`` while
  ``in_valid`` is low, so a stray header should have shown. This is open: the next run repeats the draw on the
  current testbench.
- ``~page_busy[next_page]`` stuck at 1 in the header interlock. The interlock keeps a header off a page whose post
  pass has not ended, which cannot happen at any rate the ports allow, because every stall holds the whole engine.
  No test at the pins reaches it. It stays in as a guard and is listed as a weakness.

The static drop is small because the command feeds each rail at all of its TopMetal1 pins. The chip's own supply
connection is not known here, so the figure is the block's share only.
