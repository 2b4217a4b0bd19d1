DRC with the kit's extra rules on release 3.2
=============================================

Run drc-extra-7 was the sign-off command's DRC alone (``--only drc``, two cores) on the layout of release 3.2, with a
scratch copy of ``signoff/saluda_sme.toml`` that leaves out ``extra_rules = false``, into its own output folder.
The DEF that it read is the final DEF of signoff-11, which release-3.2 built again byte for byte. The deck ran 862
rules, the main rules and the extra ones, on one GDS.

::

    PASS  drc          3 of 3 items passed, 11323 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

No marker was found, as on the layouts of releases 3.0 and 3.1 (drc-extra-5 and drc-extra-6). The run took 189
minutes on two cores, beside the sign-off, release and CI runs of this release for most of that time; the extra
rules ran on one core. The SRAMs are the kit's black boxes, and density was not checked, because the block holds
no fill (density-3 measured it apart).
