Sign-off of the flow after place-4
==================================

Run signoff-8 was ``make signoff`` in a fresh clone of commit 4f1a96b, with an empty home folder and only the tool
paths set, as for release-2.1. Since release 2.1 (29ced36) the flow has gained the region plans of place-4 and the
placement stage's own congestion count, and ``make signoff`` runs the power table with its new wire section and
the parasitics case of ``make test-power-table``. It took 39.1 minutes of wall time.

::

    PASS  rebuilt      5 of 5 items passed
    PASS  frozen       4 of 4 items passed
    PASS  goals        14 of 14 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS saluda_sme: 32 passed; not applicable: levels, faults

The project's own steps ended with ``24 passed, 0 failed``. The final DEF equals release 2.1's byte for byte, and
the figures equal release-2.1's (power 21.725 mW, setup +0.280 ns, hold +0.056 ns, 6.38 m of wire, 99,550 cells).
The power table's wire and pin power came within 2% of the command's switching power, and the parasitics case
failed as it must.
