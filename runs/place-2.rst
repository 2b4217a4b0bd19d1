Unit placement of release 2.0
=============================

Release 1.1 was placed without regions. The divider and fit took the east third of the die and the spike table
and segmenter the middle of the band, so the record and spectrum output logic sat about 1.5 mm west of the east
pins, and the egress outputs kept only 1.8 ns of their 4.6 ns budget (review table, N2). Release 2.0 has a much
smaller divider and a table of 27 slots, so the standard-cell placement was planned by unit from the data flow, and
the flow of commit 2309d8c was run on the RTL of de38150 and later (the same netlist, 105,121 cells).

Plan and mechanism
------------------

``flow/place.tcl`` gives each planned unit a region for global placement, with boxes derived from the macros and
the core edges and a 20 um channel between neighbours (specification, section "Floorplan"). Named cells belong to
the unit of their name, and the other cells take the unit of the cells that they drive or are driven by. The
placer closes a region to every other cell (GPL-9040), so the regions are removed again after global placement,
and the repair buffers, legalization and the clock tree may use any row. Ingress, calibration, average and the
reset synchronizer have no region and take the rest of the core. The segmenter sits with the post pass in the
centre, next to the table, and not in the east: there it pushed the table's region to about 72%.

Region densities at placement (every standard cell over the rows of a region, members or not):

.. list-table::
   :header-rows: 1

   * - region
     - density
   * - column_sum
     - 29.4%
   * - divider
     - 63.0%
   * - fabric
     - 56.5%
   * - lane0
     - 55.2%
   * - lane1
     - 50.9%
   * - lane2
     - 49.5%
   * - lane3
     - 49.4%
   * - lane4
     - 50.4%
   * - lane5
     - 50.6%
   * - lane6
     - 50.5%
   * - lane7
     - 48.6%
   * - moments
     - 55.8%
   * - output
     - 26.9%
   * - pager
     - 49.7%
   * - post
     - 63.7%
   * - table
     - 64.7%

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (no regions)
     - 2.0, no regions
     - 2.0, unit regions
   * - setup WNS at placement, slow corner
     - +0.255 ns
     - -0.043 ns
     - +0.302 ns
   * - worst egress output slack at placement (budget 4.6 ns)
     - 1.8 ns (signoff-4)
     - not recorded
     - +3.145 ns
   * - placed HPWL after legalization
     - 5.71 m
     - 5.91 m
     - 8.33 m
   * - gcell edges over the adjusted capacity, global route at placement
     - 0
     - 0
     - 15 (17 tracks, all with free tracks)
   * - setup WNS at routing, slow corner
     - +0.314 ns (signoff-5)
     - +0.551 ns
     - +0.544 ns
   * - routed wire length
     - 6.44 m
     - 6.84 m
     - 9.02 m
   * - router violations
     - 0
     - 0
     - 0
   * - power on release 2.0's workload, slow corner
     - not comparable (38.64 mW on its own workload)
     - 40.11 mW
     - 41.57 mW (signoff-6)

The regions cost wire: 9.02 m against 6.84 m without them, a third more. Most of it comes from the units with the
main data flow (moments, divider, post pass, table, output): with those five regions alone the placed HPWL was
7.71 m and setup at placement fell to -0.702 ns, so the lane, column sum, pager and fabric regions pay for
themselves in timing. In exchange the output logic is centred about 190 um from the east edge, and timing closes
with the same margin. The 15 edges over the adjusted capacity lie at the south-east corner of the projection
stack, at the west mouth of the average stack's channel and beside calibration macro 3. Each still has free
tracks, because the adjustment keeps a share of every layer in reserve, and detailed routing ended with no
violation. The wire costs 1.46 mW (3.6%) on the workload at the slow corner: the sign-off command's power check
alone (``--only power``) on the layout without regions, built from the same netlist, read 40.11 mW, against
41.57 mW in signoff-6.

Placed cells by unit
--------------------

From each release's place stage (``scripts/unit_image.py --units``), with the repair buffers of placement. Release
1.1's figures come from its own flow rebuilt from db56212.

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1 cells
     - 1.1 area (um2)
     - 2.0 cells
     - 2.0 area (um2)
   * - ``u_spike_table``
     - 10,689
     - 233,943
     - 24,230
     - 476,659
   * - ``u_divider``
     - 44,410
     - 900,117
     - 25,054
     - 374,714
   * - ``u_moments``
     - 14,026
     - 186,538
     - 14,453
     - 189,754
   * - ``gen_lane``
     - 12,995
     - 182,128
     - 13,121
     - 183,597
   * - ``u_segmenter``
     - 8,772
     - 141,817
     - 8,735
     - 141,549
   * - ``u_average``
     - 6,030
     - 84,714
     - 6,056
     - 85,614
   * - ``u_calib``
     - 3,966
     - 73,126
     - 4,054
     - 74,356
   * - ``u_projection``
     - 3,638
     - 62,575
     - 3,804
     - 63,718
   * - ``u_post``
     - 3,918
     - 61,535
     - 3,902
     - 61,425
   * - ``u_pager``
     - 3,755
     - 60,967
     - 3,762
     - 61,162
   * - ``u_fabric_cdc``
     - 2,644
     - 54,125
     - 2,710
     - 55,076
   * - ``u_ingress``
     - 1,339
     - 50,916
     - 1,393
     - 51,255
   * - ``u_record_out``
     - 2,246
     - 46,133
     - 2,475
     - 48,504
   * - ``u_column_sum``
     - 2,175
     - 29,566
     - 2,255
     - 30,199
   * - ``u_fit``
     - 1,294
     - 28,749
     - 1,334
     - 29,110
   * - ``u_regs``
     - 1,240
     - 25,236
     - 1,244
     - 25,373
   * - ``u_spectrum_out``
     - 438
     - 9,417
     - 453
     - 9,596
   * - ``u_ahb``
     - 119
     - 2,393
     - 121
     - 2,341
   * - ``u_stall``
     - 10
     - 339
     - 9
     - 296
   * - ``u_core_reset``
     - 3
     - 136
     - 3
     - 151
   * - total
     - 123,707
     - 2,234,472
     - 119,168
     - 1,964,447

The starting utilization on the frozen outline (507 rows of 6,456 sites, scan netlist and macros over the core) is
57.11% for release 2.0 (1.870 mm2 of cells and 1.522 mm2 of macros) against 61.83% for release 1.1.

.. image:: images/place_units.png
   :width: 700
