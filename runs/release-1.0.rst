Release 1.0 from a clean checkout
=================================

Run release-1.0 was ``make signoff`` in a fresh clone of commit 93ae4be, with an empty home folder and only the
tool paths set: every stage rebuilt from the committed files, the hand-off views written, the whole sign-off
command run with the release bars (``--release``, eight cores), then the project's own checks and reports. It took
43.6 minutes of wall time and 10.1 GB at most, of which the flow from synthesis to GDS took under three minutes.

The sign-off command's verdict::

    PASS  rebuilt      3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS saluda_sme: 31 passed; not applicable: frozen, levels, faults

The project's own steps ended with ``18 passed, 0 failed``. The rebuilt DEF equals that of signoff-4 line for line,
so the layout repeats exactly at eight threads, and the committed LEF and timing models equal the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - figure
     - README (signoff-4)
     - release-1.0
   * - setup slack, slow, ``func`` (ns)
     - +0.314
     - +0.314
   * - hold slack, fast, ``func`` (ns)
     - +0.003
     - +0.003
   * - synthesized cells
     - 110,601
     - 110,601
   * - cell area (mm2)
     - 2.3204
     - 2.3204
   * - signal wire (m)
     - 6.4405
     - 6.4405
   * - workload power (mW)
     - 47.74
     - 47.74
   * - static drop, VDD / VSS
     - 0.096% / 0.135%
     - 0.096% / 0.135%
   * - cycles per shot, latency
     - 1,025, 12
     - 1,025, 12
   * - coverage, lines / branches
     - 100% / 99.8%
     - 100% / 99.8%
   * - mutants, all / control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - die
     - 3139.20 x 1961.82 um
     - 3139.20 x 1961.82 um

The own steps, each with its failing cases:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - floorplan and scan targets
     - pass, and a pin moved to the wrong edge fails
   * - scan shift through all nine chains of the final netlist
     - pass (2,614 shifts), and a cut and a swapped chain fail
   * - four-state reset check of the RTL
     - pass, and the record queue without its reset fails
   * - assertion cases
     - each of the four planted faults fails its bench run on its assertion
   * - equivalence of the final netlist with the RTL
     - pass, and one gate made an OR fails
   * - view check
     - pass (349 LEF pins, 690 figures a corner), and a moved pin, a changed arc and a fast model with slow
       outputs fail
   * - clock and ``scan_en`` reports
     - the figures of runs/clock-1, and a database without its SRAM clock pins and one with a cut ``scan_en``
       tree fail
   * - worst-path digest
     - the paths of signoff-4, and a missing and an unreadable report fail

Views built by the run, in ``build/views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
   * - layout
     - ``saluda_sme.gds``
     - 144 MB
   * - abstract
     - ``saluda_sme.lef`` (committed in ``views/``)
     - 178 kB
   * - timing models
     - ``saluda_sme_slow.lib``, ``saluda_sme_fast.lib`` (committed in ``views/``)
     - 1.1 MB each
   * - netlists
     - ``saluda_sme.v``, ``saluda_sme_power.v``
     - 18 MB, 33 MB
   * - parasitics
     - ``saluda_sme_rcmax.spef``, ``saluda_sme_rcmin.spef``
     - 192 MB, 161 MB
   * - constraints
     - ``saluda_sme_func.sdc``, ``saluda_sme_shift.sdc``
     - 157 kB each

Not checked by this run: the kit's extra DRC rules, which the release bars leave out at this size and which ran
apart on the same layout (drc-extra-1), and metal density, since the block holds no fill.
