Placement of release 3.0 on its new outline
===========================================

Release 3.0 sizes the outline again at its RTL freeze (commit f361ecf, ``SPIKE_DEPTH`` 33, 104,997 cells): 490 rows
of 6,242 sites, a core of 2996.16 x 1852.20 um and a die of 3036.48 x 1897.56 um (5.762 mm2), which the scan netlist
and the macros fill to 61.97%. Release 2.1's netlist of 99,559 cells filled its die of 3139.20 x 1961.82 um to
56.32%. The macros keep their places from the core's edges, so the band between the calibration rows is 64 um lower
and the east third 103 um narrower, and it holds 33 table slots where 2.1 had 27.

The pins keep release 2.1's edges and order. Each interface has the stretch of edge that the macros give it (the
west band between the calibration rows, the east edge above the average stack, the south edge between the
calibration pair and the average stack), and each pin keeps its relative place in that stretch, at two tracks from
its neighbour at least. The sign-off command's ``[frozen]`` check holds ports and pin order to release 2.1's
floorplan, rebuilt from commit 29ced36.

Each placement below is the placement stage on the frozen netlist, from one power grid database. HPWL is after
legalization, setup the placement stage's figure at the slow corner in ``func`` with ideal clocks, and the egress
slack the worst of the ``spec_*`` and ``rec_*`` outputs against their 4.6 ns budget.

.. list-table::
   :header-rows: 1

   * - placement
     - threads
     - HPWL
     - gcell edges over capacity
     - setup
     - egress slack
   * - release 2.1, seed 1 (place-5)
     - 8
     - 5.196 m
     - 0
     - -0.038 ns
     - +2.760 ns
   * - 3.0, one step, no keep-out
     - 8
     - 5.791 m
     - 8, at the south-east corner of the projection stack
     - +0.259 ns
     - +2.763 ns
   * - 3.0, strip at half density from the start
     - 8
     - 5.845 m
     - 16, beside the average stack at the east edge
     - -0.295 ns
     - +2.963 ns
   * - 3.0, one step, no keep-out
     - 4
     - 5.838 m
     - 8, at the same corner
     - +0.254 ns
     - +2.742 ns
   * - 3.0, strip free of cells at legalization
     - 4
     - 5.884 m
     - 15, along the stack's east edge
     - +0.249 ns
     - +2.771 ns
   * - 3.0, strip at half density, second step
     - 4
     - 5.930 m
     - 2, under the corner
     - +0.227 ns
     - +2.809 ns
   * - 3.0, strip and box under the corner at half density, second step (kept)
     - 8
     - 5.946 m
     - 0
     - +0.422 ns
     - +2.963 ns

The first placement overflowed eight gcell edges, all within 50 um of the south-east corner of the lowest
projection macro. The report names the nets: ``u_projection.page_read_data[105]`` to ``[127]``, the read data of
the middle macro, beside spike table entries. The middle and upper macros face south into their 80 um pin channels,
and the read data registers sit in the channels at the pins. The post pass lies south of the stack, so the bits at
the east end of each channel leave by the east mouth and turn south round the lowest macro's corner, where the
spike table's cells are packed to the halo. The macros block Metal1 to Metal4, so every such wire turns in the few
gcells beside the corner.

Three ways of giving these wires room were placed:

- A strip 100 um wide along the stack's east side, from 100 um below the corner up to the upper channel, held at
  half density from the start of global placement. The corner cleared, but the placer's result turned over: the
  spike table took the west band and the divider the east third, the lane registers were scattered, setup fell to
  -0.295 ns, and the east mouth of the average stack's channel overflowed instead. The placement without regions
  answers any change of its start with a new arrangement, so a keep-out from the start is not used.
- The same strip free of cells for legalization only. The cells left, but the wires stayed: the overflow moved
  west onto the gcells over the macro's edge.
- The strip at half density in a second, incremental global placement that starts from the finished one (setting
  ``mouth_step``). This keeps the arrangement and moves the cells out of the strip. Two edges under the corner were
  left, so a box of 100 um under the corner's east end was added to the strip.

The kept placement has no gcell edge over capacity. The second step costs 2.7% of HPWL against the one-step
placement at eight threads (place-6 found about 2% for a second start by itself), and the placement is 14% longer
than release 2.1's for 5.5% more cells, 33 table slots against 27 and 10% less core. The egress outputs keep
2.96 ns of their 4.6 ns budget, over the 1.8 ns asked.

The clock gates are placed as in release 2.1, at the middle of their registers, and now also legalized there and
held (runs/, clock-3). Before that change the repair, legalization and wire-length steps after global placement left
96 gates more than 50 um away from their registers' middle.

The worst setup path at placement is the calibration read, from ``u_calib.gen_macro[0].u_sram.u_macro`` to
``u_calib.read_data[36]``, at +0.425 ns, which the macro's clock-to-output sets. The worst path between registers
is ``u_pager.sums_sxy[2]`` to ``u_pager.sums_sxy[37]`` at +0.525 ns, and the divider's worst is
``u_divider.magnitude_divisor[6]`` to ``u_divider.gen_unit[2].remainder[56]`` at +0.553 ns, through the subtract
steps. The round-robin pointer is no longer on a worst path: each unit's load is now a register of its own.

Routed (commit 8a51363, ``make finish``, eight threads): 7.14 m of wire against 6.38 m for release 2.1, setup
+0.495 ns by the flow's extraction, and 22.3 mW on the workload at the slow corner by the sign-off command's power
check (release 2.1: 21.73 mW). Regions were not tried again: the placement shows no cause for them, and place-3's
rule stays (a plan is kept only if it beats no regions on wire and power).
