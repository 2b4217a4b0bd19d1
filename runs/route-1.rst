First routed layout
===================

Run route-1 took commit 4292cc5 through every stage in about four minutes on eight threads: synthesis 110,889
cells (106,973 without buffers and ties, 20,908 flops), the same outline as the first placement (die
3139.20 x 1961.82 um, 61.8% starting utilization), clock tree, repair, routing, filler and GDS.

Three problems of the first attempts decided the scripts:

- The tree builder put the SRAM clock pins on a tree of their own, about 0.9 ns early. Each SRAM clock pin now
  gets a buffer while the tree is built, so the builder treats it as a register, and the pin joins its leaf net
  afterwards. The calibration macros then clock at or before their read-data registers.
- Horizontal Metal5 stripes over the core stopped the grid builder (PDN-0179). Metal5 runs the same way as the
  Metal1 rails and a stripe over a rail blocked that rail's via stack to TopMetal1. The core stripes are now 2 um
  wide every 75.6 um per net, centred between rails, and stop at the macro halos. Over the SRAMs a macro grid
  adds 2.2 um stripes every 37.8 um across their Metal4 supply pins.
- The sign-off timer found 201 ports that met logic without a buffer, and a hold miss of 6 ps on inputs. The
  clock-tree stage now buffers the ports first.

.. list-table::
   :header-rows: 1

   * - figure
     - after clock tree
     - after routing
   * - setup WNS, slow, func (ns)
     - +0.200
     - +0.278
   * - hold WNS, fast, func (ns)
     - +0.094
     - +0.031
   * - setup WNS, slow, shift (ns)
     - +26.829
     - +27.817
   * - clk latency, slow (ns)
     - 1.793 to 2.376
     - 1.564 to 2.128
   * - fab_clk latency, slow (ns)
     - 0.517 to 0.580
     - 0.480 to 0.541
   * - design area (mm2, macros included)
     - 3.842
     - 3.854

Timing after routing is the flow's own, on its extracted parasitics. Global routing ended with one gcell edge one
track over its adjusted capacity (free tracks beside it), and detailed routing with no violations. The flow's
static IR estimate, at an assumed input activity of 0.2 fed from the TopMetal1 stripes, is 0.88% on VDD and 1.09%
on VSS at the slow corner. The sign-off command's own power and drop figures come from the workload simulation
and are recorded with the sign-off run.

.. image:: images/route.png
