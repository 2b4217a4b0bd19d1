DRC with the kit's extra rules on release 3.0
=============================================

Run drc-extra-5 was the sign-off command's DRC alone (``--only drc``, six cores) on the layout of release 3.0, with
a scratch copy of ``signoff/saluda_sme.toml`` that leaves out ``extra_rules = false``, into its own output folder.
The DEF that it read is the final DEF of signoff-9, which release-3.0 built again line for line. The deck ran 862
rules, the main rules and the extra ones, on one GDS.

::

    PASS  drc          3 of 3 items passed, 5509 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

No marker was found. The run took 92 minutes, against 81 for release 2.1's layout (drc-extra-4); it ran beside a CI
run on a clean clone for about 40 of them. The SRAMs are the kit's black boxes, and density was not checked here
because the block holds no fill (density-2 measured it apart).
