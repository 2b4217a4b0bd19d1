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

All runs below come from one power grid database, on commits 91b8561 to c71f3f8, which differ only by the plans
that they add: ``make -j 3 region-plans`` (each plan placed, routed and taken through the sign-off command's power
check, four threads) and ``make -j 3 region-draws`` (each plan placed with the placer's seeds 1, 2 and 3, placement
stage only, four threads). ``make region-plans`` on b5494c4 gave the plans of 91b8561 the same figures again. The
power split is ``scripts/power_table.py`` on each plan's power check.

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
   * - input_packed
     - 5.39 m
     - 0
     - +2.779 ns
     - 6.48 m
     - +0.508 ns
     - 21.40 mW
     - not run
     - 3,614 (3,321)

Setup is the flow's own figure at the slow corner in ``func`` after the ECO stage. Tree cells are the clock buffers
and inverters of both clocks in the final DEF. Each plan's placement gave the HPWL of place-4 again; the tree
and what follows it changed.

With the cells named, every plan gets a tree of about 90% inverters, as the run without regions does, and the
power of place-4's plans falls by 0.11 to 0.73 mW. None of them falls below the run without regions;
``input_packed``, a plan of this run, does (next section). Where the power goes, in mW:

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
   * - input_packed
     - 10.18
     - 2.08 (150)
     - 2.54
     - 2.53
     - 2.83 (1,051)

The first four columns are the power table's kinds (flops and tree of both clocks); wire switching is the part of
the nets' switching power that their wire capacitance carries, and it is also inside the other columns. The clock
gates take 0.26 mW and the macros 3.81 mW in every plan.

Of place-4's plans, ``input_pins`` comes nearest: its boxes cut the wire switching power below that of the run
without regions (3.15 against 3.19 mW), because the busy nets from the ``in_data`` pins through the ingress get
shorter, but the tree ahead of the gates has 40 more cells (222 against 182), and the total wire grows by 50 pF and
0.24 m. ``lane_strips`` has the largest tree ahead of the gates (314 cells). ``input_path`` misses setup after
routing at this draw.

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
   * - input_packed
     - 5.385 / 5.344 / 5.419 m
     - 5.383 m, +2.2%
     - 0 / 0 / 0
     - +0.254 / +0.266 / +0.243 ns
   * - input_anchored
     - 5.585 / 5.558 / 5.720 m
     - 5.621 m, +6.8%
     - 32 / 49 / 32
     - +0.201 / +0.236 / +0.281 ns
   * - ingress_pins
     - 5.576 / 5.535 / 5.503 m
     - 5.538 m, +5.2%
     - 1 / 2 / 0
     - +0.438 / +0.367 / +0.248 ns
   * - spike_packed
     - 5.385 / 5.246 / 5.266 m
     - 5.299 m, +0.6%
     - 133 / 86 / 49
     - -0.482 / -3.564 / +0.248 ns
   * - input_spike
     - 5.841 / 5.413 / 5.391 m
     - 5.548 m, +5.4%
     - 2 / 29 / 98
     - +0.169 / +0.275 / +0.160 ns

The draws spread the placement without regions over 2.5% of HPWL, and seed 1, the flow's, is its shortest. Every
draw of place-4's plans and of the three packed input path plans is longer than every draw without regions: the
nearest pair is ``lane_strips`` at seed 1 (5.339 m) against none at seed 3 (5.327 m). Only ``spike_packed`` (below)
came under a draw without regions, with congestion. Congestion at placement moves with the draw as well as with the
plan (51 edges without regions at seed 3).

Packed input path
-----------------

``input_pins`` comes nearest on power, but its box is loose: the input path's cells fill 46.5% of its rows. Three
plans were added from that (``flow/regions``, settings ``input_packed_reach`` and ``ingress_reach``):

- ``input_packed``: the box of ``input_pins`` cut short to 547 um from the west edge, so that the same units fill
  84% of it. A box of 620 um (74%), run in a copy of the flow outside the repository, gave 5.367, 5.388 and 5.415 m
  at placement, about as much.
- ``input_anchored``: ``input_packed``, with the fabric side and the settings registers held in a box beside the
  AHB pins, where the placement without regions puts them.
- ``ingress_pins``: the ingress alone, in a strip 120 um deep in front of the pins (74%), with the lanes and column
  sum free.

``input_packed`` is the first plan below the placement without regions on power. It was routed and taken through the
power check at all three seeds (``PLACE_SEED=2`` and ``3`` with ``make region-plans REGION_PLANS="none
input_packed" REGION_DIR=build/regions-N``, four threads):

.. list-table::
   :header-rows: 1

   * - seed
     - routed wire, none / input_packed
     - power, none / input_packed
     - setup after the ECO stage, none / input_packed
   * - 1
     - 6.377 / 6.476 m
     - 21.725 / 21.401 mW
     - +0.390 / +0.508 ns
   * - 2
     - 6.463 / 6.502 m
     - 21.977 / 21.847 mW
     - +0.380 / +0.430 ns
   * - 3
     - 6.532 / 6.623 m
     - 21.900 / 21.577 mW
     - +0.375 / +0.517 ns
   * - mean
     - 6.457 / 6.534 m, +1.2%
     - 21.867 / 21.608 mW, -1.2%
     - +0.382 / +0.485 ns

At every seed it takes 0.13 to 0.32 mW less and 0.04 to 0.10 m more wire. At seed 1 the power table places the
saving: the wire switching power falls from 3.19 to 2.83 mW, most of it in the ingress (0.55 to 0.21 mW, the nets
from the ``in_data`` pins), combinational power from 2.67 to 2.53 mW and the tree ahead of the gates from 182 to 150
cells. The wire capacitance rises from 1,028 to 1,051 pF. By the driving unit's HPWL at placement (seed 1, a
scratch count over the placement database, not committed), the packed input path shortens the ingress by 47 mm,
the column sum by 24 mm, the spike table by 30 mm and the nets from the input ports by 11 mm, but it draws the
fabric side (centre from 1,689 to 1,171 um in x) and the settings registers (from 1,566 to 871 um) west after the
lanes, and the fabric side's nets grow by 77 mm, the pager's by 71 mm, the post pass's by 60 mm, the calibration
logic's by 56 mm and the divider's by 31 mm. Holding the fabric side and settings registers in place
(``input_anchored``) made the placement longer still, and packing the ingress alone (``ingress_pins``) spread it
along the pins, with more wire than ``input_packed`` at every draw.

So the region plan that saves power does it by shortening the few nets that switch most, at the cost of more wire on
the many that switch little.

The wire might instead come from the largest unit. The spike table holds a fifth of the placement's wire and
switches 0.04 mW in it; without regions its cells fill about two thirds of the box between their 5th and 95th
percentiles in x and y (a scratch count over the placement database, not committed). ``spike_packed`` packs it to
84% in that place, with the east strip left to the output logic (settings ``spike_width`` and ``spike_height``), and
``input_spike`` joins it to ``input_packed``. Both were judged at placement only: ``spike_packed`` came within 0.6%
of the placement without regions on the mean and under it at seeds 2 and 3 (5.246 against 5.271 m, 5.266 against
5.327 m), but with 49 to 133 gcell edges over capacity, against 0 at seeds 1 and 2 without regions, and setup at
placement down to -3.564 ns. ``input_spike`` was longer than ``input_packed`` at every draw. Neither was routed. No
plan tried beats the placement without regions on both wire and power.

Result
------

Naming the tree's cells removed the buffer trees, which were most of each plan's power loss in place-4. With them,
``input_packed`` takes less power than the placement without regions at each of three draws (mean -0.26 mW), but
more routed wire at each (mean +0.08 m). Place-4's six plans take more wire and power at the flow's draw, and every
other plan more wire at placement on the mean of three draws; the packed spike table, the nearest on wire, overflows
at placement and was not routed. No plan beats the placement without regions on wire and power, which the review's
aim for W1 asks, so release 2.1 stays without regions and the aim is not met. The tree cell setting stays in the
flow, so that later plans are compared on the same tree.

What was not done
-----------------

- Only ``none`` and ``input_packed`` were routed at seeds 2 and 3; the other plans' routed wire and power are for
  seed 1 alone.
- ``input_anchored``, ``ingress_pins``, ``spike_packed`` and ``input_spike`` were placed only, not routed, and their
  power was not measured. ``spike_packed`` with a looser box (660 by 940 um, 77%), set in the working copy and not
  committed, gave 5.327, 5.497 and 5.336 m at placement with 233, 63 and 50 gcell edges over capacity.
- ``input_packed`` was not adopted for its power saving, since the plan is kept only if it beats no regions on wire
  as well. Release 2.1's power stays 21.725 mW.
- In a copy of the flow outside the repository, the placement without regions was also run with the placement
  density raised from 0.66 to 0.72 and 0.80 (seed 1). HPWL fell by 0.7% and 4.1%, with 32 and 48 gcell edges over
  capacity at placement. Those runs were not routed, and the density stays at 0.66. No plan was run at a raised
  density.
- Placement that prices each net by its activity on the workload was not tried.
