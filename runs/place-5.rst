Unit regions with the clock tree's cells named, over three draws of the placer
==============================================================================

Place-4 found that with every region plan the tree builder built a clock tree of buffers alone, where it built a
tree of mostly inverters without regions, and wrote that the tree builder had no option that asks for inverters.
That was wrong. In place-4's region runs, and again on ``lane_strips``' placement in this run, the tree builder's log
says that it kept to the buffer family on its own account, and that a list of cells given to it would replace that
choice (the lines are quoted in "Tools", section "Clock tree cells"). The flow now names the tree's cells in full:
the five inverters and the five buffers of the library (``clock_tree_cells`` in the settings). It also takes the
placer's seed as a setting (``place_seed``, 1, the placer's default).

With both settings, ``make finish`` at eight threads on commit ada5651 built release 2.1's final DEF unchanged
(equal line for line apart from its date line), and so did the run without regions below at four threads. The power,
wire and slack of release 2.1 are therefore those of its records.

All runs below are on commit 91b8561, from one power grid database: ``make -j 3 region-plans`` (each plan placed,
routed and taken through the sign-off command's power check, four threads) and ``make -j 2 region-draws`` (each plan
placed with the placer's seeds 1, 2 and 3, placement stage only, four threads). The power split is
``scripts/power_table.py`` on each plan's power check.

Routed, with the tree's cells named
-----------------------------------

.. list-table::
   :header-rows: 1

   * - plan
     - HPWL at placement
     - gcell edges over capacity at placement
     - egress slack at placement
     - routed wire
     - setup, after the ECO stage
     - power, workload, slow corner
     - place-4's power (buffer trees)
     - clock tree cells (inverters)
   * - none
     - 5.20 m
     - 0
     - +2.760 ns
     - 6.38 m
     - +0.390 ns
     - 21.73 mW
     - 21.73 mW
     - 3,712 (3,375)
   * - lane_strips
     - 5.34 m
     - 0
     - +3.046 ns
     - 6.57 m
     - +0.516 ns
     - 22.79 mW
     - 23.08 mW
     - 3,818 (3,333)
   * - input_pins
     - 5.47 m
     - 0
     - +2.972 ns
     - 6.61 m
     - +0.351 ns
     - 21.92 mW
     - 22.60 mW
     - 3,735 (3,353)
   * - input_path
     - 5.43 m
     - 0
     - +2.944 ns
     - 6.67 m
     - -0.283 ns
     - 22.28 mW
     - 22.81 mW
     - 3,736 (3,374)
   * - divider_units
     - 5.93 m
     - 32
     - +2.962 ns
     - 7.21 m
     - +0.462 ns
     - 22.46 mW
     - 22.57 mW
     - 3,759 (3,314)
   * - plan
     - 6.88 m
     - 0
     - +3.246 ns
     - 8.16 m
     - +0.591 ns
     - 22.63 mW
     - 23.36 mW
     - 3,717 (3,328)
   * - release_2_0
     - 7.28 m
     - 8
     - +3.147 ns
     - 8.54 m
     - +0.293 ns
     - 22.87 mW
     - 23.25 mW
     - 3,561 (3,223)

Setup is the flow's own figure at the slow corner in ``func`` after the ECO stage. Tree cells are the clock buffers
and inverters of both clocks in the final DEF. Each plan's placement gave the HPWL of place-4 again; the tree
and what follows it changed.

With the cells named, every plan gets a tree of about 90% inverters, as the run without regions does, and the
plans' power falls by 0.11 to 0.73 mW. None falls below the run without regions. Where the rest goes, in mW:

.. list-table::
   :header-rows: 1

   * - plan
     - flops
     - tree ahead of the gates (cells)
     - tree behind the gates
     - combinational
     - wire switching (wire pF)
   * - none
     - 10.26
     - 2.12 (182)
     - 2.59
     - 2.67
     - 3.19 (1,028)
   * - lane_strips
     - 10.45
     - 2.71 (314)
     - 2.68
     - 2.90
     - 3.58 (1,075)
   * - input_pins
     - 10.29
     - 2.27 (222)
     - 2.64
     - 2.66
     - 3.15 (1,078)
   * - input_path
     - 10.34
     - 2.37 (191)
     - 2.67
     - 2.83
     - 3.45 (1,090)
   * - divider_units
     - 10.28
     - 2.53 (271)
     - 2.74
     - 2.85
     - 3.45 (1,208)
   * - plan
     - 10.41
     - 2.41 (221)
     - 2.65
     - 3.09
     - 3.81 (1,384)
   * - release_2_0
     - 10.46
     - 2.62 (202)
     - 2.66
     - 3.07
     - 3.92 (1,488)

The first four columns are the power table's kinds (flops and tree of both clocks); wire switching is the part of
the nets' switching power that their wire capacitance carries, and it is also inside the other columns. The clock
gates take 0.26 mW and the macros 3.81 mW in every plan.

``input_pins`` comes nearest: its boxes cut the wire switching power below that of the run without regions (3.15
against 3.19 mW), because the busy nets from the ``in_data`` pins through the ingress get shorter, but the tree
ahead of the gates needs 40 more cells to reach the clock gates of the packed input path and the rest of the core,
and the total wire grows by 50 pF and 0.24 m. ``lane_strips`` has the largest tree ahead of the gates (314 cells).
``input_path`` misses setup after routing at this draw.

Three draws
-----------

The placer's result moves with its seed, so one draw can favour a plan or the run without regions. Each plan was
placed with seeds 1, 2 and 3 (seed 1 is the flow's and the table above). HPWL is after legalization, setup the
placement stage's figure at the slow corner.

.. list-table::
   :header-rows: 1

   * - plan
     - HPWL, seeds 1 / 2 / 3
     - mean, against none
     - gcell edges over capacity, seeds 1 / 2 / 3
     - setup at placement, seeds 1 / 2 / 3
   * - none
     - 5.196 / 5.271 / 5.327 m
     - 5.265 m
     - 0 / 0 / 51
     - -0.038 / +0.104 / +0.145 ns
   * - lane_strips
     - 5.339 / 5.375 / 5.673 m
     - 5.462 m, +3.8%
     - 0 / 0 / 0
     - +0.411 / +0.349 / +0.365 ns
   * - input_path
     - 5.431 / 5.496 / 5.374 m
     - 5.434 m, +3.2%
     - 0 / 1 / 50
     - -0.281 / +0.100 / -0.786 ns
   * - input_pins
     - 5.467 / 5.514 / 5.521 m
     - 5.501 m, +4.5%
     - 0 / 0 / 32
     - +0.048 / +0.145 / -0.080 ns
   * - divider_units
     - 5.931 / 5.970 / 6.026 m
     - 5.976 m, +13.5%
     - 32 / 16 / 16
     - +0.307 / +0.155 / -0.251 ns
   * - plan
     - 6.879 / 6.894 / 6.855 m
     - 6.876 m, +30.6%
     - 0 / 2 / 3
     - +0.426 / +0.432 / +0.400 ns
   * - release_2_0
     - 7.282 / 7.296 / 7.260 m
     - 7.279 m, +38.3%
     - 8 / 7 / 2
     - -0.243 / +0.234 / +0.388 ns

The draws spread the placement without regions over 2.5% of HPWL, and seed 1, the flow's, is its shortest. Every
draw of every plan is longer than every draw without regions: the nearest pair is ``lane_strips`` at seed 1
(5.339 m) against none at seed 3 (5.327 m). Congestion at placement moves with the draw more than with the plan
(51 edges without regions at seed 3).

Result
------

Naming the tree's cells removed the buffer trees, which were most of each plan's power loss in place-4, but no
plan beats the placement without regions on wire or on power, and none does on any draw at placement. Release 2.1
stays without regions, and the review's aim for W1 is not met. The setting stays in the flow, so that a later plan
is compared on the same tree.

What was not done
-----------------

- Only the three seeds were drawn, and only at placement; routed wire and power are for seed 1 alone.
- No new plan was drawn. The plans' boxes are sized for their units at about 60%, near the placement's own
  density, and were not packed tighter.
- In a copy of the flow outside the repository, the placement without regions was also run with the placement
  density raised from 0.66 to 0.72 and 0.80 (seed 1). HPWL fell by 0.7% and 4.1%, with 32 and 48 gcell edges over
  capacity at placement. Those runs were not routed, and the density stays at 0.66.
- Placement that prices each net by its activity on the workload was not tried.
