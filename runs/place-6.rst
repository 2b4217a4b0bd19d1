Unit regions released part way through global placement
========================================================

Place-5 left two plans nearest the placement without regions: the packed input path (``input_packed``), 2.2% longer
at placement on the mean of three draws of the placer and less power at each routed draw, and the packed spike
table (``spike_packed``), 0.6% longer but with 49 to 133 gcell edges over capacity. In both, every cell of a unit
stays in its box to the end of global placement, so a cell at the box's edge cannot cross it where its nets would
be shorter. This run tried the regions as a start only.

The setting ``region_release_overflow`` (commit 02d5e72, environment ``REGION_RELEASE``) splits global placement in
two: the first step, with the regions, ends when the placer's density overflow falls to the share given, the
regions are removed, and a second step goes on from the cells' places without them. Without regions the same two
steps show what the second start costs by itself. At 0, the default, placement is one step as before: ``make
finish`` at eight threads on commit 02d5e72 built release 2.1's final DEF again (equal line for line apart from its
date line).

Each draw below is the placement stage alone on commit 02d5e72, from one power grid database, four threads, with
``REGION_RELEASE=share make -j 2 region-draws DRAW_PLANS=plan DRAW_DIR=folder``. The rows without a share are
place-5's one-step draws. HPWL is after legalization, setup the placement stage's figure at the slow corner in
``func``.

.. list-table::
   :header-rows: 1

   * - plan
     - regions end at overflow
     - HPWL, seeds 1 / 2 / 3
     - mean
     - gcell edges over capacity, seeds 1 / 2 / 3
     - setup at placement, seeds 1 / 2 / 3
   * - none
     - one step
     - 5.196 / 5.271 / 5.327 m
     - 5.265 m
     - 0 / 0 / 51
     - -0.038 / +0.104 / +0.145 ns
   * - none
     - 0.2 (two steps)
     - 5.303 / 5.368 / 5.434 m
     - 5.368 m
     - 0 / 0 / 49
     - -0.157 / +0.182 / +0.410 ns
   * - input_packed
     - held
     - 5.385 / 5.344 / 5.419 m
     - 5.383 m
     - 0 / 0 / 0
     - +0.254 / +0.266 / +0.243 ns
   * - input_packed
     - 0.5
     - 5.549 / 5.553 / 5.594 m
     - 5.565 m
     - 1 / 0 / 8
     - +0.414 / +0.294 / +0.380 ns
   * - input_packed
     - 0.2
     - 5.421 / 5.461 / 5.484 m
     - 5.456 m
     - 0 / 0 / 3
     - +0.371 / +0.403 / +0.371 ns
   * - spike_packed
     - held
     - 5.385 / 5.246 / 5.266 m
     - 5.299 m
     - 133 / 86 / 49
     - -0.482 / -3.564 / +0.248 ns
   * - spike_packed
     - 0.35
     - 5.487 / 5.520 / 5.523 m
     - 5.510 m
     - 54 / 36 / 16
     - +0.269 / -0.175 / +0.374 ns
   * - spike_packed
     - 0.2
     - 5.487 / 5.464 / 5.507 m
     - 5.486 m
     - 56 / 33 / 49
     - +0.389 / -0.149 / +0.306 ns

The second start costs wire by itself. Without regions, the two steps are 1.8 to 2.1% longer than one step at
every draw. The placement log of seed 1 shows why: the first step ends at an overflow of 0.197 with 4.913 m of
HPWL (the placer's own figure, before legalization), and the second takes 206 more iterations to bring the overflow
from there to 0.098, ending at 5.125 m, where the single step ends at 4.990 m. The second start loosens the
placement and spreads it again.

Against the two-step placement without regions, the packed input path released at 0.2 is 0.9 to 2.2% longer (mean
+1.6%), a little nearer than the held plan is to the single step (mean +2.2%). Released at 0.5 it is longer still.
Releasing the packed spike table brings its overflow down to 16 to 56 edges but lengthens it by 3.5 to 4.0% on the
mean, and it overflows more than the placement without regions at two draws of three. Every released draw is
longer than every one-step draw without regions, so none of them can beat that placement on wire, and none was
routed or taken through the power check.

Result
------

Ending the regions part way through global placement gives no plan that beats the placement without regions: the
restart costs about 2% of HPWL, more than releasing the boxes' edges saves. The setting stays in the flow at 0, so
that these draws can be run again; release 2.1 is placed in one step without regions.

What was not done
-----------------

- The released plans were judged at placement only, since each was longer than every draw without regions.
- The second step used the same options as the first (timing-driven and routability-driven, the same density). A
  second step with other options, or a first step started from the placement without regions, was not tried.
