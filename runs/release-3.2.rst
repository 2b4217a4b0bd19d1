Release 3.2 from a clean checkout
=================================

Run release-3.2 was ``make signoff`` in a fresh clone of commit a9c6a80, with an empty home folder and only the tool
paths set: release 1.1 rebuilt from its commit up to its power grid and release 2.1 from its commit up to its
floorplan (for the pin order), release 3.2 from its RTL through the whole flow (``make finish``), the copy of the
sources with the patched testbench, the hand-off views, the whole sign-off command on ``signoff/saluda_sme.toml``
with the release bars (``--release``, eight cores), and the project's own checks and reports. It took 54 minutes of
wall time, beside a DRC run with the kit's extra rules (drc-extra-7) on two cores.

The sign-off command's verdict::

    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       2 of 2 items passed
    PASS  goals        19 of 19 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS saluda_sme: 32 passed; not applicable: levels, faults

The project's own steps ended with ``28 passed, 0 failed``. Some lines::

    resets apart: 0 of 32 starts failed
    tests/cases/bench_unmended_crossing.patch: fails as expected      (starts 7, 28 and 31 hold the bus)
    shift with assertions: PASS
    tests/cases/bench_assertions_in_shift.patch: fails as expected    (shift with assertions: FAIL (exit 1))
    scan shift: PASS, 9 chains, 2169 shifts
    xcheck: PASS, 17 clk cycles in reset, 1311 clk and 607 fab_clk cycles after, ID read in 7 cycles
    cut write: PASS, 1024 trials (256 all old, 256 all new, 512 mixed), 605 with the request registers on another word
    join: 39 copies of clock gates joined to their gates
    equiv: PASS, ... assuming inputs held at constants: scan_en=0, test_mode=0 ...
    views: PASS (lef 349 pins, func fast 690 figures, func slow 690 figures, shift fast 694 figures, shift slow 694 figures)

Each check with a case failed on it as expected (44 cases), including the two new assertion cases of the
segmenter and the floorplan case with an inverter on a chain end. The final DEF equals, byte for byte, the one that
signoff-11 judged, and every figure of the report equals signoff-11's but the run times.

Release 3.1 against release 3.2
-------------------------------

Release 3.1's figures are from signoff-10 and release-3.1, release 3.2's from this run, ``make report-clocks`` and
the timing models' figures of both layouts (``scripts/compare_timers.py``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1
     - release 3.2
   * - resets apart after power-up (``make resets-apart``, 32 starts)
     - the bus held for good from starts 7, 28 and 31
     - every start answers, loads and runs a shot bit-exact
   * - RTL assertions in ``shift``
     - the crossing's fail from the first cycles
     - off while ``scan_en`` is high; the shift run passes
   * - ``CONFIG``
     - 0x00000121, added on spare gates
     - 0x00000021, synthesized; no spare cell used
   * - layout
     - 3.0's base layers and five new masks
     - drawn anew on the same outline, pins and pin order
   * - setup, slow, ``func``
     - +0.456 ns, calibration read
     - +0.288 ns, a divider step
   * - hold, fast, ``func`` and ``shift``
     - +0.052 ns, average macro data pin
     - +0.034 ns, calibration macro data pin
   * - power, workload, slow corner
     - 22.30 mW
     - 23.23 mW
   * - clock tree ahead of the gates, both clocks
     - 156 cells, 2.41 mW
     - 310 cells, 3.18 mW
   * - static drop, VDD and VSS
     - 0.074% and 0.069%
     - 0.075% and 0.063%
   * - routed wire
     - 7.148 m
     - 7.245 m
   * - cells by the sign-off command's count
     - 104,982
     - 105,047
   * - coverage, mutants
     - 100%, 100%; 29/30, 18/20
     - 100%, 100%; 29/30, 18/20
   * - ``ahb_hreadyout`` clock-to-output, slow
     - 2.39 ns
     - 3.45 ns (the FIFO's new full test)
   * - router violations, DRC, antennas, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean

Not run here: the kit's extra DRC rules, which the sign-off command leaves out on a design of this size (run apart
on the same layout, drc-extra-7: 862 rules, no marker), and the density deck (density-3).

Layout
------

.. image:: images/route.png
   :width: 600
