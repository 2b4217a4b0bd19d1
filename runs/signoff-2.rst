Second whole sign-off run
=========================

Run signoff-2 was the sign-off command in full on commit 6844f66 (RTL frozen at a606149), both modes at the slow,
typical and fast corners, on the layout rebuilt with the stitcher fix of 585081b. It was run with ``--record``,
which wrote ``runs/signoff.csv``. The verdict::

    SIGNOFF PASS saluda_sme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The three misses of signoff-1 are closed:

.. list-table::
   :header-rows: 1

   * - check
     - signoff-1
     - signoff-2
   * - structure
     - two scan-out nets with two drivers, ``ahb_htrans[0]`` unread
     - 7 of 7, one unread input listed with its reason
   * - hold, fast corner, minimum RC (ns)
     - -0.001
     - +0.049
   * - setup, slow corner, maximum RC (ns)
     - +0.229
     - +0.356
   * - record
     - no ``runs/signoff.csv``
     - written by this run

Other figures of the run: 1,025 cycles per shot and 12 cycles latency in the testbench, 110,880 synthesized cells,
2.32 mm2 of placed cells in a 6.159 mm2 die, 6.17 m of signal wire, 45.07 mW on the workload run, static drop
under 0.1% on each rail, no router, DRC or LVS violation, and the mutant check passed on 30 of 30 and 16 of 20.

The DRC ran without the kit's extra rules, which a design of over 10,000 cells may leave out, and without the
density rules, since the GDS holds no metal fill. The SRAMs are the kit's black boxes in DRC and LVS. The static
drop feeds each rail at all of its TopMetal1 pins, so it is the block's share of the chip's budget only.
