Clock gates and the trees behind them in release 3.0
====================================================

Release 2.1 put each clock gate at the middle of its registers after global placement and built the tree in one
call (runs/, clock-2). Its review found 19 of the 156 live gates more than 50 um from the middle of their registers,
the worst 474 um, and 3,530 tree cells behind the gates where clusters of eight with their upper levels take about
2,400, with no record of where the rest come from (review table, X3 and X4).

Gates split by cluster
----------------------

A group of registers that lies in two clusters, such as the read registers of the north and south calibration pairs
or a group that wraps round a macro, has its middle between the clusters, often inside a macro or its halo. One gate
there hangs both clusters on a long gated net, and legalization may put it far from either. The placement stage now
takes each gate's registers after global placement, and where their middle lies more than 50 um from every one of
them (setting ``gate_split_reach``) or inside a macro's halo, it splits the group in two by nearest centre, starting
from the register farthest from the middle and the one farthest from that. If each part has at least eight
registers, the second part gets a copy of the gate, with the same enable, test enable and clock, named after it with
``_cluster``. Each gate then goes to the middle of its part. In release 3.0 this split 65 of the RTL's 186 gates
(the 24 spare gates included), for example:

::

    place: u_calib.u_read_gate.u_cell split, 128 registers at 807.7 1410.7 um and 128 at 761.7 403.2 um
    place: u_projection.u_gate_buffer.u_cell split, 105 registers at 1858.0 1460.4 um and 95 at 2272.3 1527.1 um
    place: u_average.u_gate_save.u_cell split, 71 registers at 2229.0 158.0 um and 57 at 2301.1 371.7 um

The second line is release 2.1's worst gate, whose 200 registers wrap round the projection stack.

The first placement with the split still left 96 gates more than 50 um from their registers' middle at the end of
the placement stage. The gates had been put at the middle but were left free, and the repair, legalization and
wire-length steps after global placement moved them. The gates are now legalized where they were put and held
(``FIRM``) for the rest of the flow.

The sign-off command's equivalence and structure checks pass with the copies in the netlist (signoff-9). The
project's own equivalence check found no partner for a copy's latch and left 6 points of the column sum's product
registers, whose gate was copied, undecided at the end of its 20 minutes. Runs with the registers paired and copies
allowed ended undecided at once, and runs with the gates taken as enables, with the registers let settle and after a
reset were stopped undecided after 10 to 16 minutes. ``make equiv`` therefore first joins each copy back to its
gate in a copy of the netlist (``scripts/join_gate_copies.tcl``), once the copy is seen to be the gate's twin: the
same cell, with clock, enable and test enable traced back through buffers, inverters and delay cells to the gate's
own sources with the same polarity. The joined netlist then proves equal to the RTL in 1 minute 40 seconds, and the
case ``tests/cases/equiv_copy_enable.txt`` (a copy's enable moved to ``scan_en``) makes the join fail.

From the final database of release 3.0 (commit b8ac5c1), ``make report-clocks``, group table at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - live gates on ``clk`` and ``fab_clk``
     - 156
     - 227 (162 in the RTL, 65 copies)
   * - gate to the middle of its registers, mean
     - 32.0 um
     - 13.1 um
   * - gates more than 50 um away
     - 19, the worst 473.7 um (``u_projection.u_gate_buffer``)
     - 3, the worst 71.1 um (``u_average.u_gate_write_data.u_cell_cluster``)

The three left are ``u_average.u_gate_write_data.u_cell_cluster`` (53 registers, 71.1 um),
``u_spectrum_out.u_transport_gate`` (26 registers, 63.1 um) and ``u_pager.u_gate_word`` (137 registers, 60.5 um).
None was split, since each has registers within 50 um of its middle. The record does not separate how much of
each distance comes from legalization and how much from later moves of the registers in repair.

The tree behind the gates
-------------------------

The clock report now also writes each gate's own tree (``clock_gates_<corner>.txt``): its sinks, the buffers and
inverters between the gate and its registers, those of them that drive registers (leaves), the inverters among
them, the depth below the gate, and the count of a buffer tree in which every cell and the gate drive the fanout
limit of eight pins. On release 3.0's final database:

::

    clocks slow clk behind the gates: 3630 cells (2615 leaves, 3577 inverters) for 16782 sinks of 239 gates,
        against 2469 for buffer trees at the fanout limit
    clocks slow fab_clk behind the gates: 92 cells (70 leaves, 52 inverters) for 484 sinks of 12 gates, against 69

Release 2.1's final database gives 3,430 cells for 15,844 sinks on ``clk`` against 2,298 (the review's 3,530
counted the 100 ``fab_clk`` cells too), so the excess per sink is the same in both releases. Of 3.0's 1,161 ``clk``
cells over the bound:

- 451 are leaves. A buffer tree at the limit has 2,164 leaves. The tree builder's leaves drive 6.4 registers on
  average, because they aim at a slew of 84 ps at the registers (the libraries' pace, as the tree builder reports) and
  stop short of eight where the registers are spread. The largest excess is in groups that lie in lines along the
  macros' pin edges: the projection read and write data registers (192 each, 69 and 68 cells against 27) and the
  calibration read and save registers.
- 710 are in the levels above the leaves, against 305 in a buffer tree. 3,577 of the 3,630 cells are inverters,
  and an inverter tree needs an even number of them from the gate to each register, so most gates have four
  levels below them (144 of the 239) where a buffer tree would have two, and the two upper levels add one or two
  cells to each gate. The rest balance trees of different depth against the skew limit of 0.2 ns.

Both causes were measured from the same placement (release 3.0's, commit 8a51363), with the tree stage alone
changed through ``CLOCK_TREE_EXTRA`` and routed through the ECO stage, and the sign-off command's power check on
each:

.. list-table::
   :header-rows: 1

   * - tree
     - cells ahead of / behind the gates (``clk``)
     - ``clk`` latency, slow (skew)
     - setup after routing, flow's timing
     - power, workload, slow
   * - inverters and buffers, leaves at 84 ps (kept)
     - 144 / 3,630
     - 1.350 to 1.818 ns (0.467 ns)
     - +0.495 ns
     - 22.300 mW
   * - leaves at 125 ps (``-load_ratio 0.9``)
     - 173 / 3,531
     - 1.369 to 1.801 ns (0.432 ns)
     - +0.353 ns
     - 22.231 mW
   * - buffers only
     - 396 / 3,168
     - 1.767 to 2.212 ns (0.444 ns)
     - +0.352 ns
     - 23.833 mW

Leaves at a higher slew take 99 cells out behind the gates and cost 0.14 ns of setup, since every register's
clock edge and clock-to-output are slower. A tree of buffers takes the polarity pairs out (462 cells behind the
gates) but needs 252 more cells ahead of them, and takes 1.5 mW more and 0.14 ns of setup. Every part of the excess
therefore has a cause that the design wants (setup margin at the leaves, power in the inverter tree), and nothing
is removed: the flow keeps the tree of release 2.1's settings.

Latency and skew by group
-------------------------

``make report-clocks`` on the final database with its extracted parasitics, without derates:

.. list-table::
   :header-rows: 1

   * - group
     - release 2.1, slow
     - release 3.0, slow
     - release 3.0, fast
   * - ``clk`` SRAM pins
     - 1.232 to 1.348 ns
     - 1.350 to 1.496 ns
     - 0.601 to 0.666 ns
   * - ``clk`` gated flops
     - 1.503 to 1.686 ns
     - 1.603 to 1.818 ns
     - 0.716 to 0.798 ns
   * - ``clk`` free flops
     - 1.467 to 1.645 ns
     - 1.598 to 1.734 ns
     - 0.709 to 0.755 ns
   * - ``clk``, all sinks (skew)
     - 1.232 to 1.686 ns (0.455 ns)
     - 1.350 to 1.818 ns (0.467 ns)
     - 0.601 to 0.798 ns (0.197 ns)
   * - ``fab_clk``, all sinks (skew)
     - 0.727 to 0.757 ns (0.030 ns)
     - 0.684 to 0.728 ns (0.043 ns)
     - 0.289 to 0.308 ns (0.019 ns)
   * - worst skew inside one register group
     - 0.125 ns
     - 0.127 ns (``u_regs``)
     - 0.046 ns (``u_regs``)
   * - tree cells, ``clk`` and ``fab_clk``
     - 3,712
     - 3,878
     - the same
   * - levels from the ``clk`` pin
     - 15
     - 16
     - the same

Cells and power on the workload at the slow corner, by ``make power-table`` on each release's whole sign-off run
(release 2.1: runs/, release-2.1; release 3.0: signoff-9):

.. list-table::
   :header-rows: 1

   * - part of the trees of ``clk`` and ``fab_clk``
     - release 2.1
     - release 3.0
   * - buffers and inverters ahead of the gates
     - 182 cells, 2.12 mW
     - 156 cells, 2.41 mW
   * - clock gates
     - 156 live and 24 held, 0.26 mW
     - 227 live and 24 held, 0.35 mW
   * - buffers and inverters behind the gates
     - 3,530 cells, 2.59 mW
     - 3,722 cells, 2.62 mW
   * - flops
     - 10.26 mW
     - 10.49 mW

The ``clk`` tree is about 0.12 ns later than 2.1's, one level deeper, since there are 71 more gates. The SRAM clock
pins stay at the early end, ahead of the flops, which gives the hold margin into the macros.
