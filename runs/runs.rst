Runs
====

Every run that decided something, newest last. ``signoff.csv`` holds the main figures of the last recorded whole
sign-off run of each configuration (release 3.2's, signoff-11, and release 3.1's, signoff-10), written by the
sign-off command with ``--record``; the command's record check compares later runs with it. Earlier releases'
figures stand in the file at their own commits. Slack is at the
slow corner in ``func`` with 5% derates and 280 ps of setup uncertainty, hold at the fast corner. Before the clock tree,
hold is timed with ideal clocks and is only a guide. Overflow is the global router's. Area is the standard-cell area of
the placed design (design area less the 1.522 mm2 of macros).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - synth-depth
     - 48891a5
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.79 at depth 12
     - `Spike table depth <synth-depth.rst>`_
   * - place-1
     - 48891a5 + flow of 7200bc9 before the scan order fix
     - placement
     - -0.070
     - -0.301
     - -0.645
     - 64% of the die
     - n/a
     - not recorded
     - `First placement <place-1.rst>`_
   * - place-2
     - 7200bc9
     - placement
     - +0.053
     - 0.000
     - -0.637
     - 57 gcell edges
     - n/a
     - 2.23
     - `First placement <place-1.rst>`_
   * - route-1
     - 4292cc5
     - GDS
     - +0.278
     - 0.000
     - +0.031
     - 1 gcell edge, 1 track
     - 0
     - 2.33
     - `First routed layout <route-1.rst>`_
   * - signoff-1
     - 4292cc5
     - sign-off, 27 of 30 checks
     - +0.229
     - 0.000
     - -0.001
     - n/a
     - 0
     - 2.33
     - `First whole sign-off run <signoff-1.rst>`_
   * - signoff-2
     - 6844f66
     - sign-off, SIGNOFF PASS
     - +0.356
     - 0.000
     - +0.049
     - n/a
     - 0
     - 2.32
     - `Second whole sign-off run <signoff-2.rst>`_
   * - signoff-3
     - 7190f3b
     - make signoff from a clean checkout, 29 of 30 (record: power after a testbench change, renewed)
     - +0.356
     - 0.000
     - +0.049
     - n/a
     - 0
     - 2.32
     - `Sign-off from a clean checkout <signoff-3.rst>`_
   * - clock-1
     - 0a22a34
     - final layout, clock and ``scan_en`` tree reports
     - +0.332 (flow)
     - 0.000
     - +0.023 (flow)
     - n/a
     - n/a
     - 2.32
     - `Clock trees and the scan enable tree <clock-1.rst>`_
   * - signoff-4
     - d02cd39
     - sign-off, SIGNOFF PASS, recorded
     - +0.314
     - 0.000
     - +0.003
     - n/a
     - 0
     - 2.32
     - `Closure sign-off run <signoff-4.rst>`_
   * - release-1.0
     - 93ae4be
     - make signoff from a clean checkout, release bars, SIGNOFF PASS, 18 own steps passed
     - +0.314
     - 0.000
     - +0.003
     - n/a
     - 0
     - 2.32
     - `Release 1.0 from a clean checkout <release-1.0.rst>`_
   * - drc-extra-1
     - 93ae4be layout
     - DRC with the kit's extra rules, no marker
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 2.32
     - `DRC with the kit's extra rules <drc-extra-1.rst>`_
   * - eco-1
     - 4381fb0
     - ECO 1 on the routed release 1.0, checks by group
     - +0.332 (route stage)
     - 0.000
     - +0.060 (route stage)
     - n/a
     - 0
     - 2.32
     - `ECO 1 on the routed release 1.0 <eco-1.rst>`_
   * - signoff-5
     - 4381fb0
     - sign-off of ECO 1, SIGNOFF PASS, recorded
     - +0.314
     - 0.000
     - +0.035
     - n/a
     - 0
     - 2.32
     - `Whole sign-off run of ECO 1 <signoff-5.rst>`_
   * - release-1.1
     - db56212
     - make signoff from a clean checkout, ECO 1, release bars, SIGNOFF PASS, 19 own steps passed
     - +0.314
     - 0.000
     - +0.035
     - n/a
     - 0
     - 2.32
     - `Release 1.1 from a clean checkout <release-1.1.rst>`_
   * - drc-extra-2
     - db56212 layout (ECO 1)
     - DRC with the kit's extra rules, no marker
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 2.32
     - `DRC with the kit's extra rules on the ECO layout <drc-extra-2.rst>`_
   * - synth-depth-2
     - e65c452
     - synthesis, release 2.0's divider, depths 12 to 64
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.63 at depth 27
     - `Spike table depth with the new divider <synth-depth-2.rst>`_
   * - place-2
     - 2309d8c
     - routing, unit regions for global placement, release 1.1's pins
     - +0.544
     - 0.000
     - +0.060
     - 15 edges over the adjusted capacity at placement, all with free tracks
     - 0
     - 1.96 at placement
     - `Unit placement of release 2.0 <place-2.rst>`_
   * - resets-2
     - 36d9c06 against e65c452
     - testbench and calibration block, reset-offset sweep and cut write
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Reset fixes of release 2.0 <resets-2.rst>`_
   * - signoff-6
     - e048849
     - whole sign-off run of release 2.0, SIGNOFF PASS, recorded
     - +0.463
     - 0.000
     - +0.042
     - n/a
     - 0
     - 2.07
     - `Whole sign-off run of release 2.0 <signoff-6.rst>`_
   * - release-2.0
     - a92b515
     - make signoff from a clean checkout, release bars, SIGNOFF PASS, 20 own steps passed
     - +0.463
     - 0.000
     - +0.042
     - n/a
     - 0
     - 2.07
     - `Release 2.0 from a clean checkout <release-2.0.rst>`_
   * - drc-extra-3
     - a92b515 layout (release 2.0)
     - DRC with the kit's extra rules, no marker
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 2.07
     - `DRC with the kit's extra rules on release 2.0 <drc-extra-3.rst>`_
   * - power-1
     - e048849 (the run of signoff-6), and signoff-7
     - power table by kind, unit, gate and register group, before and after
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Power of release 2.0 by unit and kind <power-1.rst>`_
   * - place-3
     - 446e89e
     - routing and power check of four unit-region plans, none kept
     - +0.591 without regions
     - 0.000
     - +0.072
     - 1 edge over capacity at placement without regions
     - 0
     - n/a
     - `Unit placement of release 2.1 <place-3.rst>`_
   * - clock-2
     - 5050dfb
     - routing and power check of two clock tree styles, and the scan enable tree
     - +0.390
     - 0.000
     - +0.082
     - n/a
     - 0
     - n/a
     - `Clock and scan enable trees of release 2.1 <clock-2.rst>`_
   * - signoff-7
     - 5050dfb
     - whole sign-off run of release 2.1, SIGNOFF PASS, recorded
     - +0.280
     - 0.000
     - +0.056
     - n/a
     - 0
     - 1.96
     - `Whole sign-off run of release 2.1 <signoff-7.rst>`_
   * - release-2.1
     - 29ced36
     - make signoff from a clean checkout, release bars, SIGNOFF PASS, 24 own steps passed
     - +0.280
     - 0.000
     - +0.056
     - none at placement (first written as 4, from an older run's report)
     - 0
     - 1.96
     - `Release 2.1 from a clean checkout <release-2.1.rst>`_
   * - place-4
     - d1a6831
     - routing and power check of seven unit-region plans with the wire power of each, none kept
     - +0.390 without regions
     - 0.000
     - +0.082
     - none at placement without regions
     - 0
     - n/a
     - `Unit regions against the wire power of release 2.1 <place-4.rst>`_
   * - drc-extra-4
     - 29ced36 layout (release 2.1)
     - DRC with the kit's extra rules, no marker
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 1.96
     - `DRC with the kit's extra rules on release 2.1 <drc-extra-4.rst>`_
   * - signoff-8
     - 4f1a96b
     - make signoff from a clean checkout, release bars, SIGNOFF PASS, 24 own steps passed, layout equal to 2.1's
     - +0.280
     - 0.000
     - +0.056
     - none at placement
     - 0
     - 1.96
     - `Sign-off of the flow after place-4 <signoff-8.rst>`_
   * - place-5
     - 91b8561 to c71f3f8
     - routing and power check of seven unit-region plans with the clock tree's cells named, three placer draws of
       nine, three routed draws of the packed input path (less power, more wire); none kept
     - +0.390 without regions
     - 0.000
     - +0.082
     - none at placement without regions
     - 0
     - n/a
     - `Unit regions with the clock tree's cells named, over three draws of the placer <place-5.rst>`_
   * - place-6
     - 02d5e72
     - placement of the packed input path and the packed spike table with their regions ended part way through
       global placement, three placer draws each, and of no regions in the same two steps; none kept
     - -0.157 without regions in two steps, seed 1
     - -0.512
     - -0.680, ideal clocks
     - 0 to 56 gcell edges at placement
     - n/a
     - n/a
     - `Unit regions released part way through global placement <place-6.rst>`_
   * - density-1
     - 4774cb3
     - the kit's density deck alone on the final GDS of 02d5e72 (release 2.1's layout), no fill: Activ and every
       metal layer under its minimum density
     - n/a
     - n/a
     - n/a
     - n/a
     - density only, 13 rules failed
     - 1.96
     - `Layer density of release 2.1 without fill <density-1.rst>`_
   * - synth-depth-3
     - 734705b
     - synthesis at 18 depths of the RTL with the divider's registered loads; depth 33 nearest 105,000 cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.66 at depth 33
     - `Spike table depth of release 3.0 <synth-depth-3.rst>`_
   * - place-7
     - f361ecf to 8a51363
     - placement on the outline sized at 62% at the RTL freeze of release 3.0: keep-outs at the projection stack's
       channel mouths, gates split by cluster and held; routed once
     - +0.422 at placement, +0.456 routed
     - 0.000
     - -0.680, ideal clocks
     - 8 to 16 gcell edges at placement before the fix, none after
     - 0
     - 2.08
     - `Placement of release 3.0 on its new outline <place-7.rst>`_
   * - clock-3
     - 8a51363
     - gates split by cluster and held; the tree behind the gates by gate, against two other trees from the same
       placement, routed with the power check; the tree kept
     - +0.456
     - 0.000
     - +0.052
     - none at placement
     - 0
     - 2.08
     - `Clock gates and the trees behind them in release 3.0 <clock-3.rst>`_
   * - signoff-9
     - b8ac5c1
     - whole sign-off run of release 3.0, SIGNOFF PASS, recorded
     - +0.456
     - 0.000
     - +0.052
     - none at placement
     - 0
     - 2.08
     - `Whole sign-off run of release 3.0 <signoff-9.rst>`_
   * - density-2
     - 8a51363
     - the kit's density deck alone on the final GDS of release 3.0, no fill: Activ and every metal layer under its
       minimum density
     - n/a
     - n/a
     - n/a
     - n/a
     - density only, 12 rules failed
     - 2.08
     - `Layer density of release 3.0 without fill <density-2.rst>`_
   * - release-3.0
     - 5238b0e
     - make signoff from a clean checkout, release bars, SIGNOFF PASS, 24 own steps passed
     - +0.456
     - 0.000
     - +0.052
     - none at placement
     - 0
     - 2.08
     - `Release 3.0 from a clean checkout <release-3.0.rst>`_
   * - drc-extra-5
     - 5238b0e layout (release 3.0)
     - DRC with the kit's extra rules, no marker
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 2.08
     - `DRC with the kit's extra rules on release 3.0 <drc-extra-5.rst>`_
   * - eco-2
     - ec048bf
     - release 3.1: the metal-only change on release 3.0's final database, routed, equivalence passed
     - +0.495 (flow)
     - 0.000
     - +0.078 (flow)
     - n/a
     - 0
     - 2.08
     - `ECO 2: CONFIG on release 3.0's spare cells <eco-2.rst>`_
   * - signoff-10
     - 6439962
     - whole sign-off run of release 3.1, SIGNOFF PASS, recorded
     - +0.456
     - 0.000
     - +0.052
     - none at placement
     - 0
     - 2.08
     - `Whole sign-off run of release 3.1 <signoff-10.rst>`_
   * - release-3.1
     - 077742f
     - make signoff from a clean checkout, release bars on release 3.1's configuration, SIGNOFF PASS, 29 own steps
       passed
     - +0.456
     - 0.000
     - +0.052
     - none at placement
     - 0
     - 2.08
     - `Release 3.1 from a clean checkout <release-3.1.rst>`_
   * - drc-extra-6
     - 077742f layout (release 3.1)
     - DRC with the kit's extra rules, no marker
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 2.08
     - `DRC with the kit's extra rules on release 3.1 <drc-extra-6.rst>`_
   * - resets-3
     - a322ca3
     - testbench runs: power-up with the resets apart from 32 random starts, and shift with the assertions in force,
       each failing on release 3.1's crossing and passing on 3.2's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Power-up with the resets apart, and assertions in shift <resets-3.rst>`_
   * - signoff-11
     - 7d18440
     - whole sign-off run of release 3.2, SIGNOFF PASS, recorded
     - +0.288
     - 0.000
     - +0.034
     - none at placement
     - 0
     - 2.08
     - `Whole sign-off run of release 3.2 <signoff-11.rst>`_
   * - density-3
     - a322ca3 layout (release 3.2)
     - the kit's density deck alone on the final GDS of release 3.2, no fill: Activ and every metal layer under its
       minimum density
     - n/a
     - n/a
     - n/a
     - n/a
     - density only, 12 rules failed
     - 2.08
     - `Layer density of release 3.2 without fill <density-3.rst>`_
   * - release-3.2
     - a9c6a80
     - make signoff from a clean checkout, release bars, SIGNOFF PASS, 28 own steps passed
     - +0.288
     - 0.000
     - +0.034
     - none at placement
     - 0
     - 2.08
     - `Release 3.2 from a clean checkout <release-3.2.rst>`_
   * - drc-extra-7
     - a322ca3 layout (release 3.2)
     - DRC with the kit's extra rules, no marker
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 2.08
     - `DRC with the kit's extra rules on release 3.2 <drc-extra-7.rst>`_
