Clock and scan enable trees of release 2.1
==========================================

Release 2.0 built its clock trees with one call of the tree builder (cluster size 8, skew limit 0.2 ns). The tree
had 2,943 buffers and took 10.97 mW of the 41.57 mW on the workload: 5.04 mW in the 551 buffers ahead of the clock
gates and 5.94 mW in the 2,392 behind them (runs/, power-1). Its gates sat 50.8 um from the middle of their
registers on average, 32 of them more than 50 um away. The ``scan_en`` tree was left to repair and came out 25
levels deep with a 1.2 ns slew. The review asked for a clock structure designed from the floorplan and the gate
placement, and a planned ``scan_en`` tree (W3, W4).

Clock structure
---------------

Release 2.1 gates every register group by its load condition (W2), so 15,796 of the 15,908 ``clk`` sinks and 484
of the 513 ``fab_clk`` sinks sit behind 156 gates, and a gate decides whether its whole subtree switches. The tree
is planned around that:

- Each gate goes, after global placement, to the middle of the registers that it clocks and is legalized there,
  before the ``scan_en`` tree is planned (``flow/place.tcl``). The free-running clock then ends at the gate, and
  the gate's own tree stays inside its group.
- The trunk runs from the clock pin's buffer on the south edge to the gates, the 103 free ``clk`` registers and
  the SRAM clock pins, and leaf clusters of at most eight registers hang under each gate.
- Each SRAM clock pin takes the leaf net of a buffer placed at the pin while the tree is built, so the macros are
  clocked with the registers and not on an early macro tree, and end up just ahead of them. This gives the hold
  margin into the SRAM inputs and costs the calibration reads nothing.

This was built in two styles from the same placement (commit 5050dfb, ``make -j 2 clock-trees``): ``single``, one
call of the tree builder over both clocks, and ``trunk``, the trees behind the gates first, each inside its group,
and then the trunk over them, balanced against the gates' trees (``clock_tree_style`` in ``flow/settings.tcl``).
Each was routed and taken through the sign-off command's power check:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - 2.1, single
     - 2.1, trunk
   * - ``clk`` tree cells ahead of the gates
     - 475
     - 164
     - 191
   * - ``clk`` tree cells behind the gates
     - 2,392
     - 3,430
     - 3,634
   * - ``fab_clk`` tree cells
     - 76
     - 118
     - 121
   * - levels from the ``clk`` pin
     - 12
     - 15
     - 17
   * - clock gates (held spare gates)
     - 98
     - 169 (24)
     - 169 (24)
   * - power, tree cells ahead of the gates
     - 5.04 mW
     - 2.12 mW
     - 2.24 mW
   * - power, tree cells behind the gates
     - 5.94 mW
     - 2.59 mW
     - 5.61 mW
   * - power, gates
     - 0.18 mW
     - 0.26 mW
     - 0.34 mW
   * - power, flops
     - 23.39 mW
     - 10.26 mW
     - 10.34 mW
   * - power, total
     - 41.57 mW
     - 21.73 mW
     - 25.17 mW
   * - ``clk`` latency, slow: SRAM pins
     - 1.544 to 1.737 ns
     - 1.232 to 1.348 ns
     - 1.519 to 1.745 ns
   * - ``clk`` latency, slow: gated flops
     - 1.820 to 2.042 ns
     - 1.503 to 1.686 ns
     - 1.760 to 1.950 ns
   * - ``clk`` latency, slow: free flops
     - 1.825 to 1.985 ns
     - 1.467 to 1.645 ns
     - 1.787 to 1.881 ns
   * - ``clk`` latency, fast: all sinks
     - 0.708 to 0.896 ns
     - 0.582 to 0.766 ns
     - 0.688 to 0.880 ns
   * - ``fab_clk`` latency, slow / fast
     - 0.528 to 0.543 / 0.227 to 0.233 ns
     - 0.727 to 0.757 / 0.313 to 0.330 ns
     - 0.957 to 0.996 / 0.402 to 0.434 ns
   * - worst skew inside one register group, slow
     - 0.193 ns
     - 0.125 ns
     - 0.139 ns
   * - gate to the middle of its registers, mean / over 50 um
     - 50.8 um / 32
     - 32.0 um / 19
     - 26.4 um / 19
   * - setup, slow, flow's own timing after routing
     - +0.544 ns
     - +0.390 ns
     - +0.299 ns

Latencies are ``make report-clocks`` on each final database with its extracted parasitics, without derates
(``clocks_<corner>.txt`` and the group table ``clocks_groups_<corner>.txt``); powers are ``make power-table`` on
each power check. Release 2.0's column is from its final database and from runs/, power-1.

Where the buffers and their power went
--------------------------------------

- Ahead of the gates, the trunk fell from 475 to 164 cells and from 5.04 to 2.12 mW, because it now reaches 169
  gates and 103 free registers where 2.0's reached 98 gates and 1,831 free registers. This part runs on every
  cycle.
- Behind the gates there are more cells than before (3,430 against 2,392), because 156 gates each need their own
  leaf clusters, many of them part-filled, but they take 2.59 mW against 5.94 mW, since most gates are closed on
  most cycles: the post pass's gates are open on 8% of the cycles, the pager's word gate on 16%, the fit's on under
  0.1% (runs/, power-1 gives each gate's duty).
- The tree builder chose inverters for most of the tree behind the gates in this run (3,303 of the 3,430 cells),
  where 2.0's tree was all buffers. The choice is the builder's own and changes from one placement to the next.
- Insertion on ``clk`` fell by about 0.3 ns at the slow corner, and on ``fab_clk`` it grew by 0.2 ns, since the
  fabric registers now sit behind eleven gates and their trees.

The ``trunk`` style built the gates' trees first with buffers, which took 5.61 mW behind the gates, and then a
deeper trunk (17 levels) to balance them, so it cost 3.44 mW more than the single call and 0.09 ns of setup. The
flow keeps the single call.

Gate placement
--------------

The gates end 32.0 um from the middle of their registers on average, 19 of the 156 more than 50 um away. The
worst, 473.7 um, is ``u_projection.u_gate_buffer``, whose 200 registers wrap round the projection stack: the middle
of the group lies inside the stack, and legalization put the gate at its east side. Two other placements were
tried on the same netlist, each with a local change to the placement script that was not kept: the register nearest
to the middle of the group (mean 45.0 um, 38 over 50 um), and that with the gates fixed for the later stages (mean
48.6 um, 50 over 50 um). Both left the gates further from the middle and lengthened the insertion delay by about
0.5 ns, so the flow keeps the middle. The trunk style, whose gates' trees are built before the trunk, moved the
gates less (mean 26.4 um).

Scan enable
-----------

``flow/scan_enable.tcl`` plans the ``scan_en`` distribution at placement, after the chains are stitched: the loads
(16,460 scan enables and 180 gate test enables) are split by recursive bisection into clusters of at most eight,
cutting along a macro where a cluster would straddle one, a buffer goes to each cluster's middle, and the same is
done level by level up to the buffer at the pin. Each buffer is sized from the slow corner's transition tables for
a 0.42 ns slew, and branches over 900 um get repeaters. Every tree cell and net is held from repair.

``make report-scan-enable`` on the final database, shift mode, extracted parasitics::

    scan_en: 7 levels, 16640 sinks (16460 scan flops, 180 clock gates, 0 other), 2401 buffers and inverters,
    setup slack 26.755 ns at u_projection.u_gate_buffer.u_cell/SCE (slow), hold slack 0.525 ns at
    u_divider.gen_unit[11].shifter[43]$_DFF_P_/SCE (fast), worst slew 0.681 ns at
    u_projection.u_gate_buffer.u_cell/SCE (slow)

Release 2.0's tree had 25 levels, 3,996 cells and a worst slew of 1.2 ns. The worst slew of 2.1's tree lies at the
gate that legalization moved furthest from its planned place, since the tree is planned before the gate's final
position is known.

What was not done
-----------------

- The trunk is the tree builder's, from its own clustering; no H-tree or hand-placed trunk was built.
- The group table measures a gate against the middle of its registers, which flatters compact groups and not
  groups that wrap round a macro.
- The ``scan_en`` tree is timed in ``shift`` only. In ``func`` it is constant, and its power there is leakage.
