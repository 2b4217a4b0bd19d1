Unit regions against the wire power of release 2.1
==================================================

Place-3 found no region plan that beat the placement without regions, so release 2.1 has none. This run
first measured which part of 2.1's power placement can move at all, drew three more plans from that, and placed,
routed and took through the sign-off command's power check every plan of ``flow/regions`` from one power grid
database, each by the rule of ``make region-plans`` (four threads, a folder of its own) on the commit that adds the
plans. The run without regions gave release 2.1's layout at four threads as at eight: 6.38 m of wire and
21.725 mW. The changes to the flow are to the plans and to the placement stage's log, and ``make finish`` on that
commit builds release 2.1's final DEF byte for byte.

What placement can move
-----------------------

``make power-table`` now also splits the switching power by net. A net switches 0.5 C V^2 for each toggle, with C
from the routed parasitics (wire) and from the loads' Liberty capacitance (pins), and the workload's toggle rate of
its driver. On release 2.1's sign-off run the nets sum to 5.85 mW against the command's switching power of 5.88 mW,
and the wire's part is:

.. list-table::
   :header-rows: 1

   * - nets
     - wire pF
     - wire mW
   * - clock, behind the gates
     - 90.8
     - 0.83
   * - clock, ahead of the gates
     - 6.4
     - 0.79
   * - ``u_ingress`` (with the input buffers)
     - 23.2
     - 0.55
   * - ``u_calib``
     - 85.4
     - 0.28
   * - the eight lanes
     - 47.9
     - 0.40
   * - all other units and the input ports
     - 774.6
     - 0.34
   * - total
     - 1,028.4
     - 3.19

So 3.19 mW of the 21.73 mW is wire, and the rest (flops' own power, the cells' internal power, the SRAMs, leakage
and pin loads) does not depend on where the units sit, except through the cells that the tree builder and repair
add. The spike table, divider and moments multiplier hold 43% of the wire but switch 0.07 mW in it. The signal
nets of the input path (west pins, ingress, lanes, calibration reads) switch 1.24 mW in wire, the most after the
clock tree. Its busiest nets, from the ``in_data`` buffers to the first ingress registers and on to the second
stage, carry 140 to 180 fF each at about 54 M toggles/s.

Plans
-----

Three new plans follow from this:

- ``input_path``: one region for the ingress, the lanes and the column sum, packed to about 60% over the south
  calibration pair next to the ``in_data`` pins, with no other unit inside.
- ``input_pins``: the same units in front of the ``in_data`` pins, over the pins' height and 1 mm deep.
- ``divider_units``: a box for each of the divider's twelve units, in a grid over the north half of the west band
  where the placement without regions puts the divider. Those units are alike and share one request bus, and
  without regions each unit's registers spread over 500 to 900 um. A plan may now split a unit by instance name
  (``unit_patterns`` in ``flow/place.tcl``).

The four plans of place-3 ran again on the same database.

.. list-table::
   :header-rows: 1

   * - plan
     - HPWL at placement
     - gcell edges over capacity at placement
     - egress slack at placement
     - routed wire
     - setup, routed
     - power, workload, slow corner
     - clock tree cells (inverters)
   * - none
     - 5.20 m
     - 0
     - +2.760 ns
     - 6.38 m
     - +0.390 ns
     - 21.73 mW
     - 3,712 (3,375)
   * - input_path
     - 5.43 m
     - 0
     - +2.944 ns
     - 6.67 m
     - +0.163 ns
     - 22.81 mW
     - 3,080 (0)
   * - input_pins
     - 5.47 m
     - 0
     - +2.972 ns
     - 6.63 m
     - +0.361 ns
     - 22.60 mW
     - 3,139 (0)
   * - divider_units
     - 5.93 m
     - 32
     - +2.962 ns
     - 7.20 m
     - +0.417 ns
     - 22.57 mW
     - 3,134 (0)
   * - plan
     - 6.88 m
     - 0
     - +3.246 ns
     - 8.12 m
     - +0.458 ns
     - 23.36 mW
     - 3,241 (0)
   * - release_2_0
     - 7.28 m
     - 8
     - +3.147 ns
     - 8.52 m
     - +0.380 ns
     - 23.25 mW
     - 2,971 (0)
   * - lane_strips
     - 5.34 m
     - 0
     - +3.046 ns
     - 6.50 m
     - +0.630 ns
     - 23.08 mW
     - 3,121 (0)

Setup is the flow's own figure after routing at the slow corner. Tree cells are the clock buffers and inverters of
both clocks in the power check's instance list.

Result
------

No plan beats the placement without regions on wire, and none on power. Every plan lengthened the placement,
from 2.7% for the lane strips to 40% for release 2.0's regions (4.5% for ``input_path``, 5.2% for ``input_pins``,
14% for ``divider_units``), and the routed wire, by 0.12 to 2.14 m.

- The input-path boxes cut the wire power of ``u_ingress`` (0.55 to 0.33 mW for ``input_pins``, 0.51 mW for
  ``input_path``), but that of the calibration logic rose (0.28 to 0.35 and 0.41 mW), and the wire power as a
  whole rose too (3.19 to 3.24 and 3.44 mW).
- The divider boxes did not shorten the units' own nets: at placement the nets driven from the twelve units grew
  from 0.70 to 1.13 m, those of the divider's shared request and result logic from 0.15 to 0.26 m and those of the
  moments multiplier from 0.46 to 0.58 m, and 32 gcell edges went over capacity. The units' nets reach the shared
  logic, which the placement without regions mixes in among them.
- In every plan with regions the tree builder made the clock tree of buffers alone, where it used inverters for
  3,375 of 3,712 cells without regions. The tree's wire was about the same (679 to 745 mm against 683 mm on
  ``clk``), but the buffer trees took 5.4 to 5.9 mW against 4.7 mW. That choice is the tree builder's own, and it
  accounts for most of each plan's power loss. It does not change the verdict, because every plan also lost on
  wire (place-5 confirms it with the tree's cells named).

Release 2.1 stays without regions. The aim of the review's W1, regions that beat no regions on wire and power, is
not met: six plans with regions were tried and none did.

What was not done
-----------------

- The clock tree's cell choice was not held equal between plans. This record said that the tree builder has no
  option that asks for inverters; that was wrong, since a list of cells given to it replaces its own choice.
  Place-5 runs every plan again with the tree's cells named.
- The congestion figures at placement come from the placement stage's own count. Before this run the record took
  them from the router's report, which the router writes only when an edge is over capacity, so release 2.1's
  figure of 4 edges came from an older run's report. Release 2.1's placement has none.
