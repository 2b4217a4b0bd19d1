Spike table depth
=================

The spike table depth is the design's sizing parameter. The full RTL was synthesized at five depths on commit
48891a5, at the slow corner with a 9.259 ns clock and registers kept, and the cells of each netlist counted.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - without buffers and ties
     - registers
     - area with macros (mm2)
   * - 12
     - 108,662
     - 104,954
     - 20,084
     - 3.313
   * - 16
     - 111,574
     - 107,239
     - 20,696
     - 3.368
   * - 24
     - 117,858
     - 113,027
     - 21,920
     - 3.470
   * - 48
     - 136,338
     - 129,311
     - 25,592
     - 3.797
   * - 64
     - 148,237
     - 140,497
     - 28,040
     - 3.992

A slot costs about 770 cells, and the rest of the design (the 48-stage divider, the eight lanes, the moments
multiplier and the segmenter) is larger than the plan assumed. Depth 12, the smallest accepted, is nearest the
planned 105,000 cells, so ``SPIKE_DEPTH`` is 12. The flow's own synthesis of the same RTL with the functional
constraints gave 110,407 cells (106,650 without buffers and ties) and 20,908 flops.
