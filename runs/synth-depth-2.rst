Spike table depth with the new divider
======================================

Release 2.0 replaces the 47-stage divider, which took a request every cycle, by twelve interleaved units sized to
the shot schedule. The sizing rule then applies again: ``SPIKE_DEPTH`` becomes the depth whose cell count, by the
flow's own synthesis, is nearest 105,000. ``make depth-sweep`` synthesized the full RTL of commit e65c452 (with the
reset fixes of release 2.0) at each depth, with the top's default changed in a copy, at the slow corner with the
functional constraints and registers kept, and counted each netlist as the flow does.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - without buffers and ties
     - registers
     - area with macros (mm2)
   * - 12
     - 93,395
     - 89,406
     - 14,116
     - 2.954
   * - 16
     - 96,285
     - 92,581
     - 14,728
     - 3.002
   * - 20
     - 99,992
     - 95,541
     - 15,340
     - 3.059
   * - 24
     - 102,615
     - 98,022
     - 15,952
     - 3.112
   * - 25
     - 103,628
     - 99,097
     - 16,105
     - 3.127
   * - 26
     - 104,029
     - 99,563
     - 16,258
     - 3.136
   * - 27
     - 105,121
     - 100,624
     - 16,411
     - 3.153
   * - 28
     - 105,713
     - 100,917
     - 16,564
     - 3.166
   * - 29
     - 106,749
     - 102,202
     - 16,717
     - 3.176
   * - 32
     - 108,384
     - 103,544
     - 17,176
     - 3.214
   * - 40
     - 115,714
     - 110,797
     - 18,400
     - 3.326
   * - 48
     - 121,015
     - 115,460
     - 19,624
     - 3.420
   * - 56
     - 126,834
     - 121,253
     - 20,848
     - 3.523
   * - 64
     - 133,376
     - 126,345
     - 22,072
     - 3.622

The schedule holds at every depth of the sweep (see the specification's shot schedule: the back end takes
``561 + 4 * SPIKE_DEPTH`` cycles from the start of a post pass, 817 at depth 64, against 1,025), so the sweep runs
over the whole accepted range, 12 to 64.

Depth 27 gives 105,121 cells, 121 above the planned size, and depth 28 gives 105,713, so ``SPIKE_DEPTH`` is 27. A
slot costs about 770 cells and 153 registers. At depth 12 the design is 93,395 cells, 16,489 fewer than release 1.1's 109,884 with the
same depth: that is the divider's share, and it buys 15 slots.

Before, release 1.1 synthesized to 109,884 cells at depth 12. After, release 2.0 synthesizes to 105,121 cells at
depth 27, with 16,411 registers.
