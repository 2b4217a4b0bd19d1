Clock trees and the scan enable tree
====================================

Layout of commit 0a22a34, the first with the fabric reset released at the pin and ``scan_en`` timed in ``shift``.
Later commits up to the release changed only assertions, tests and documents, and synthesis gave the same netlist
byte for byte, so these figures hold for the release layout too. Made with ``make report-clocks`` and
``make report-scan-enable`` on the final database with the flow's own SPEF, one session per corner, mode ``func``
(``shift`` for ``scan_en``).

Latency and skew
----------------

Latency is from the clock port to the clock pin, without derates. Levels count buffers, inverters and clock gates.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - sinks
     - levels
     - latency (ns)
     - skew (ns)
   * - slow
     - ``clk``, SRAM clock pins
     - 9
     - 9 to 11
     - 1.240 to 1.405
     - 0.166
   * - slow
     - ``clk``, gated flops
     - 18,567
     - 11 to 13
     - 1.400 to 1.594
     - 0.194
   * - slow
     - ``clk``, free flops
     - 1,831
     - 11 to 13
     - 1.417 to 1.608
     - 0.191
   * - slow
     - ``fab_clk``, free flops
     - 508
     - 6
     - 0.487 to 0.506
     - 0.018
   * - fast
     - ``clk``, SRAM clock pins
     - 9
     - 9 to 11
     - 0.564 to 0.635
     - 0.071
   * - fast
     - ``clk``, gated flops
     - 18,567
     - 11 to 13
     - 0.637 to 0.721
     - 0.084
   * - fast
     - ``clk``, free flops
     - 1,831
     - 11 to 13
     - 0.646 to 0.749
     - 0.103
   * - fast
     - ``fab_clk``, free flops
     - 508
     - 6
     - 0.227 to 0.235
     - 0.008

Spread of the ``clk`` latency
-----------------------------

The flow's timing report gives ``clk`` latency from 1.178 to 1.689 ns at the slow corner (route-1 gave 1.564 to
2.128 ns on an older layout). That is the earliest early-derated arrival against the latest late-derated one, so
it is not the tree's skew. The 0.511 ns splits into three parts:

- 0.142 ns of derates (5% at each end).
- 0.160 ns because seven of the nine SRAM clock pins are about one buffer ahead of the flops. The clock tree step
  hangs each SRAM clock pin on the leaf net of the buffer that the tree builder balanced as a register, and that
  leaf (``clknet_leaf_76`` to ``82``) drives no register. The north calibration pair sits behind four delay
  buffers and is clocked with the flops (1.403 and 1.405 ns).
- 0.208 ns of skew over the flops, the 0.2 ns target plus 8 ps after routing.

The late flops are not the gated ones, a far corner or deep branches. The latest 5% (1.532 to 1.608 ns) are spike
table, projection, spectrum output, segmenter and pager flops north of the die's centre, 38% of them free against
9% of all sinks. Latency hardly follows the number of levels (correlation +0.02), the clock wire length (-0.04) or
the distance from the ``clk`` pin (+0.20).

The spread helps. The 20 worst hold paths at the fast corner include 16 into SRAM data and address pins, where the
early SRAM clock adds 0.058 to 0.105 ns of hold slack. Without it, 9 of the 20 would miss, the worst by 0.068 ns.
The 20 worst setup paths at the slow corner are all reads of calibration macros 0 and 1, which are the two SRAMs
clocked with the flops. Their clock term costs 0.001 to 0.076 ns, which comes from derates on the 0.8 ns of clock
path that launch and capture do not share, not from the spread. The tree is kept as it is.

One gain was seen but not tried: the north calibration pair could be clocked a buffer earlier like the other
SRAMs, which would add about 0.1 ns to the worst setup slack. The setup paths into those two macros have 3.4 ns to
spare and their hold paths 0.094 ns.

The ``scan_en`` tree
--------------------

In ``shift`` ``scan_en`` is timed with a 9 ns input budget at a 40 ns period, against both clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sinks
     - 21,013 (20,906 scan flop ``SCE`` pins, 107 clock gate ``SCE`` pins)
   * - buffers and inverters
     - 4,154
   * - depth
     - 28 levels from the port to the deepest sink
   * - worst setup slack, slow
     - +24.933 ns at ``u_calib.save_data[48]`` (the 40 ns bound between the two clocks)
   * - worst hold slack, fast
     - +0.176 ns at ``u_core_reset.stage1_q``
   * - worst slew, slow
     - 0.990 ns at ``u_calib.read_data[40]``, against the library's 2.507 ns

The tree comes from the repair step, which buffers for fanout and slew but not for delay, so it is deep. It
settles about 6 ns after its input budget, well inside the shift period, and in ``func`` the pin is static.
