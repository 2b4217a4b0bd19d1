DRC with the kit's extra rules on release 2.1
=============================================

Run drc-extra-4 was the sign-off command's DRC alone (``--only drc``, six cores) on the layout of release 2.1, with
a scratch copy of ``signoff/saluda_sme.toml`` that leaves out ``extra_rules = false``, into its own output folder.
The DEF that it read is the final DEF of signoff-7 and release-2.1, which are the same byte for byte. The deck ran
862 rules, the main rules and the extra ones, on one GDS.

::

    PASS  drc          3 of 3 items passed, 4860 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

No marker was found. The run took 81 minutes, like drc-extra-3 on release 2.0's layout, and ran beside placement
and routing runs of the region plans (place-4). The SRAMs are the kit's black boxes, and density was not checked
because the block holds no fill.
