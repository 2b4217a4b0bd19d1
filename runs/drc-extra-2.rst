DRC with the kit's extra rules on the ECO layout
================================================

Run drc-extra-2 was the sign-off command's DRC alone (``--only drc``, six cores) on the layout of release 1.1, with
a scratch copy of the ECO's configuration that leaves out ``extra_rules = false``, into its own output folder. The
DEF that it read equals the ECO's final DEF of signoff-5 and release-1.1. The deck ran 862 rules, the main rules and
the extra ones, on one GDS.

::

    PASS  drc          3 of 3 items passed, 4950 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

No marker was found. The run took 83 minutes, like drc-extra-1 on release 1.0's layout, and ran beside a dry run
of the continuous integration. The SRAMs are the kit's black boxes, and density was not checked because the block
holds no fill.
