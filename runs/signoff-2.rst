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

Mutant survivors
----------------

The control draw left survivors in the CI run of the same commit. One got a better test, and three cannot be
reached from the pins:

- ``stage1_valid`` stuck at 1 in the ingress header decode (rtl/sme_ingress.sv, ``stage1_valid & stage1_first``).
  The testbench's stream of idle values was never seeded, so ``in_first`` was never high between beats. It is now
  seeded, and every run fails if ``in_first`` was never high while ``in_valid`` was low (commit 60b59a1). All
  twelve runs fail on this mutant.
- ``~page_busy[next_page]`` stuck at 1 in the header interlock. Every stall holds the whole engine and the
  ingress together, so the header of shot s+2 comes at least 2,050 moving edges after that of shot s, while the
  page of shot s is read about 1,600 edges after its header. The interlock never binds.
- The restart flag of an average word loaded on the inverted condition (rtl/sme_average.sv,
  ``!hold && second_pair``). The flag it copies changes only when a post pass starts, which cannot happen within
  the two edges between a word's second pair and its write.
- The fit job accepted without ``fit_job_ready`` (rtl/sme_fit.sv). Ready is low only while the shared multiplier
  serves moment jobs, which end about 800 edges after a shot's last column, well before the next shot's fit.

These three stay in the design as guards and are listed here as weaknesses of the testbench that no pin-level
test can close.
