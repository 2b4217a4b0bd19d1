Spike table depth of release 3.0
================================

The clock and data gating of release 2.1 took about 5,900 cells out of release 2.0's netlist (105,121 at depth 27,
and 99,559 in release 2.1 with 384 spare cells added), so depth 27 no longer gives the planned size. Release 3.0
applies the sizing rule again: ``SPIKE_DEPTH`` becomes the depth whose cell count, by the flow's own synthesis, is
nearest 105,000. ``make depth-sweep`` synthesized the full RTL of commit 734705b (release 2.1's function with the
divider's registered unit loads) at each depth, with the top's default changed in a copy, at the slow corner with
the functional constraints and registers kept, and counted each netlist as the flow does, the 384 spare cells and
the clock gates included.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - without buffers and ties
     - registers
     - area with macros (mm2)
   * - 12
     - 87,980
     - 85,007
     - 14,185
     - 2.906
   * - 16
     - 91,538
     - 88,306
     - 14,797
     - 2.964
   * - 20
     - 94,801
     - 91,682
     - 15,409
     - 3.016
   * - 24
     - 97,398
     - 93,578
     - 16,021
     - 3.066
   * - 27
     - 99,791
     - 95,963
     - 16,480
     - 3.103
   * - 30
     - 101,923
     - 98,008
     - 16,939
     - 3.143
   * - 31
     - 102,542
     - 98,499
     - 17,092
     - 3.155
   * - 32
     - 102,964
     - 98,875
     - 17,245
     - 3.167
   * - 33
     - 104,997
     - 100,573
     - 17,398
     - 3.186
   * - 34
     - 105,347
     - 101,179
     - 17,551
     - 3.195
   * - 35
     - 106,096
     - 101,846
     - 17,704
     - 3.212
   * - 36
     - 107,500
     - 103,231
     - 17,857
     - 3.224
   * - 37
     - 108,138
     - 103,933
     - 18,010
     - 3.237
   * - 38
     - 108,510
     - 104,356
     - 18,163
     - 3.248
   * - 40
     - 110,191
     - 105,579
     - 18,469
     - 3.276
   * - 48
     - 115,722
     - 110,651
     - 19,693
     - 3.377
   * - 56
     - 122,683
     - 117,145
     - 20,917
     - 3.488
   * - 64
     - 128,368
     - 121,788
     - 22,141
     - 3.592

Depth 33 gives 104,997 cells, 3 under the planned size, and depth 34 gives 105,347, so ``SPIKE_DEPTH`` is 33. A
slot costs 153 registers and, over the whole range, about 770 cells, but single steps spread from 350 to 2,030
cells, since synthesis restructures the table's insertion logic differently at each depth. At depth 27 the RTL of
734705b gives 99,791 cells, 232 more than release 2.1's 99,559: the divider's twelve load registers and the buffers
of their 184-bit start selects.

The schedule holds at every depth of the sweep (the specification's shot schedule), and the testbench learns the
depth from the first full table, so the bench runs at depth 33 unchanged. The flow's synthesis of the frozen RTL
gave 104,997 cells again.

Before, release 2.1 synthesized to 99,559 cells at depth 27. After, release 3.0 synthesizes to 104,997 cells at
depth 33, with 17,398 registers.
