Unit placement of release 2.1
=============================

Release 2.0 placed its units in regions planned from the data flow. The review (W1) found that the plan put the
moments multiplier and the fit in the west band, about 2 mm from both ends of their traffic, and that the regions
cost 2.18 m of wire and 1.46 mW against a placement without them (place-2). For release 2.1 the connections
between units were measured, a plan drawn from them, and compared with release 2.0's regions and with no regions on
the same netlist, at placement and after routing.

Connections between units
-------------------------

``make connections`` runs ``scripts/unit_connections.py`` on the synthesized netlist. A crossing bit from unit A
to unit B is a register, macro output or input port bit of A whose value reaches a register, gate, macro input or
output port of B through combinational cells only. Toggles are the source bits' rates on the workload, from the
activity of the power check of the run ``none`` below. The netlist has 4,074 crossing bits. The widest pairs:

.. list-table::
   :header-rows: 1

   * - pair
     - bits
     - toggles (M/s)
   * - ``u_fabric_cdc`` - ``u_regs``
     - 626
     - 474
   * - ``u_divider`` - ``u_moments``
     - 231
     - 49
   * - ``u_pager`` - ``u_projection``
     - 201
     - 625
   * - ``u_post`` - ``u_projection``
     - 201
     - 87
   * - ``u_fit`` - ``u_post``
     - 200
     - 0.7
   * - ``u_fit`` - ``u_moments``
     - 187
     - 11
   * - ``u_moments`` - ``u_record_out``
     - 178
     - 28
   * - ``u_record_out`` - ``u_spike_table``
     - 168
     - 47
   * - ``u_segmenter`` - ``u_spike_table``
     - 153
     - 64
   * - ``u_record_out`` - ``u_segmenter``
     - 143
     - 0.8
   * - ``u_ingress`` - west pins
     - 131
     - 6,547
   * - each lane - ``u_ingress``
     - 34 (45 for lane 0)
     - 812 to 848

The toggles sit almost all on the input path: the west pins, the ingress stages and the lanes carry about 78% of
the toggles times distance of 2.0's placement. The moments multiplier, fit and divider pairs are wide but quiet
(under 50 M/s each), so moving them saves wire more than power.

Plans
-----

The plans are files in ``flow/regions`` and the setting ``unit_regions`` picks one:

- ``none``: no regions.
- ``release_2_0``: release 2.0's regions.
- ``plan``: from the table. The lane strips beside their macros and the column sum at the west end of the band;
  the spike table over the rest of the band; the post pass, fit and segmenter under the pager; the moments
  multiplier and divider east of the centre, next to the record logic in the output strip along the east pins.
- ``lane_strips``: only the lane strips, which gave 1.6% less HPWL than no regions in a first trial.

``make -j 4 region-plans`` places and routes each plan from the same power grid database (commit 446e89e, the
release 2.1 RTL with its clock gates) and runs the sign-off command's power check on each. Its summaries:

.. list-table::
   :header-rows: 1

   * - plan
     - HPWL at placement
     - gcell edges over capacity at placement
     - egress slack at placement
     - routed wire
     - setup, routed
     - power, workload, slow corner
   * - none
     - 5.47 m
     - 1
     - +3.245 ns
     - 6.66 m
     - +0.591 ns
     - 22.26 mW
   * - release_2_0
     - 7.41 m
     - 3
     - +3.144 ns
     - 8.72 m
     - +0.541 ns
     - 23.06 mW
   * - plan
     - 6.85 m
     - 3
     - +3.376 ns
     - 8.10 m
     - +0.409 ns
     - 23.03 mW
   * - lane_strips
     - 5.42 m
     - 49
     - +3.029 ns
     - 6.67 m
     - +0.334 ns
     - 23.55 mW

Setup is the flow's own figure after routing at the slow corner. The egress slack is the worst of the ``spec_*`` and
``rec_*`` outputs at placement, against their 4.6 ns budget.

Result
------

The plan from the connections beats release 2.0's regions by 0.62 m of routed wire and 0.03 mW, but not the
placement without regions, which is 1.44 m and 0.77 mW better still. The lane strips match no regions on routed
wire but cost 1.29 mW: they pull the lanes away from the ingress registers, whose 34 bits a lane toggle at about
810 M/s, towards the macros, whose read data toggle at a quarter of that. Every region costs the placer some freedom,
and the placer's own arrangement already keeps the busy input path short. Release 2.1 is therefore placed without
regions (``unit_regions none``). The egress outputs keep 3.245 ns of their budget at placement (2.76 ns in the release
build), more than the 1.8 ns asked, because the placer puts the output logic between the spike table, the post pass and the east pins
on its own.

The unit picture is renewed from the final placement:

.. image:: images/place_units.png
   :width: 700

The picture has since been renewed from release 2.1's own placement, which differs from this run's on the earlier
netlist (runs/, place-4).

What did not work or was not checked
------------------------------------

- No region plan beat the placement without regions on wire and power, so the regions that the review asked for
  are not in the release. The plan files stay in the flow so that the comparison can be run again.
- The connection table counts only register-to-register crossings. The cells column counts every cell on such
  paths and is large where a stall or enable bit reaches a wide datapath.
- The first trial of the plans (on the netlist before the clock gates) gave the same order: routed wire 6.79 m
  without regions, 8.46 m for the plan and 9.05 m for release 2.0's regions, and 40.17, 42.57 and 41.51 mW.
  Those databases were not kept.
