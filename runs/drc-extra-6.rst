DRC with the kit's extra rules on release 3.1
=============================================

Run drc-extra-6 was the sign-off command's DRC alone (``--only drc``, two cores) on the layout of release 3.1, with a
scratch copy of ``signoff/saluda_sme_eco2.toml`` that leaves out ``extra_rules = false``, into its own output folder.
The DEF that it read is the change's final DEF of signoff-10, which release-3.1 built again byte for byte. The deck
ran 862 rules, the main rules and the extra ones, on one GDS.

::

    PASS  drc          3 of 3 items passed, 7958 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

No marker was found, as on release 3.0's layout (drc-extra-5). The run took 133 minutes on two cores, beside the
sign-off, release and CI runs of this release for most of that time; the extra rules ran on one core. The SRAMs are
the kit's black boxes, and density was not checked, because the block holds no fill and the change added none.
