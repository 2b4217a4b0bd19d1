Sign-off from a clean checkout
==============================

Run signoff-3 was ``make signoff`` in a fresh clone of commit 7190f3b: every stage rebuilt from the committed files,
then the whole sign-off command and the project's own checks. The rebuilt layout gave the same figures as
signoff-2 (setup +0.356 ns, hold +0.049 ns, 2.3217 mm2 of cells, 6.1667 m of wire), so the flow repeats exactly at
eight threads.

The command passed 29 checks and failed one::

    FAIL  record       17 of 18 items passed
            fail power_mw: 48.526, recorded as 45.074 (within 0.901)
    SIGNOFF FAIL saluda_sme (not signed off): 29 passed; failed: record

The testbench changed between the two runs (commit 60b59a1): its idle values between beats and on the idle AHB
bus are now random instead of zero, so the workload run toggles the input pins and their first registers more,
and the power of that run rose by 7.7%. The layout did not change. The power figure in
``runs/signoff.csv`` was renewed with a run of the power check alone and ``--record``.

The project's own checks passed, eight of eight:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets, and its failing case
     - pass, and the pin moved to the east edge fails
   * - scan shift through all nine chains of the final netlist, and its failing cases
     - pass (2,614 shifts), and the swapped and cut chains fail
   * - four-state reset check of the RTL, and its failing case
     - pass, and the record queue without its reset fails
   * - equivalence of the final netlist with the RTL, and its failing case
     - pass, and one gate made an OR fails

The mutant check now catches the ingress header mutant that survived before. Three control mutants still
survive, each explained in the record of signoff-2.
