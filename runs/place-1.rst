First placement
===============

The first placement of the full design ran on the designed floorplan: die 3139.20 x 1961.82 um (6.159 mm2, aspect
1.6001), core 3098.88 x 1916.46 um, 61.78% starting utilization (2.148 mm2 of scan-netlist cells and 1.522 mm2 of
macros). Placement took about 45 seconds on eight threads.

Run place-1
-----------

Timing was close, but the global router found 64% of the die over capacity::

    [WARNING GRT-9012] 64% of the die asks for more than detailed routing can fill, up to 1086% near (1195.2, 316.8) um.

Global placement ended at 5.0 m of wire, and detailed placement started from 24.3 m, 22.0 m of it horizontal. The
change came between the two, where the scan chains are stitched. Of 132,000 nets, 17,350 were wider than 500 um,
most of them two-pin nets in one row (``net21372``: 1,906 um wide, 0.4 um high), each from a flop's output to the
next flop of its chain.

The stitcher ordered flops row by row, in alternating direction. It runs after global placement, before
legalization, when every flop still has a height of its own, so each "row" held one flop, and the chain jumped
across the die at nearly every link.

Run place-2
-----------

The stitcher now takes flops in bands of four rows (15.1 um), in alternating direction.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - wire length after stitching (m)
     - 24.3
     - 5.4
   * - global-route overflow
     - 64% of the die
     - 57 gcell edges, 57 tracks, all with free tracks nearby
   * - setup WNS, slow (ns)
     - -0.070
     - +0.053
   * - setup TNS, slow (ns)
     - -0.301
     - 0.000
   * - hold WNS, fast, ideal clocks (ns)
     - -0.645
     - -0.637

The worst setup path is the calibration read: the macro's clock-to-output is 7.67 ns at the slow corner, and
three cells follow it into ``u_calib.fabric_read_data``. Hold misses before the clock tree are on the SRAM data
inputs, which the plan leaves to hold repair after the tree.

Density by region after place-2 (design-review finding DR7):

.. list-table::
   :header-rows: 1

   * - region
     - cells (um2)
     - free rows (um2)
     - density
   * - west band, between the calibration rows
     - 1,040,377
     - 1,897,981
     - 54.8%
   * - centre, under the projection stack
     - 302,237
     - 578,699
     - 52.2%
   * - east third
     - 785,067
     - 1,427,238
     - 55.0%
   * - south, fabric
     - 81,667
     - 216,681
     - 37.7%

No region is near the 88% that the review found for the first plan. The placer spreads the divider and the
moments unit across the west band and the centre. Placement regions by unit were not needed for routability at
this density and were not tried.

.. image:: images/place.png
