DRC with the kit's extra rules
==============================

Run drc-extra-1 was the sign-off command's DRC alone (``--only drc``) on the release layout, with a scratch copy of
the configuration that leaves out ``extra_rules = false``, into its own output folder. Its DEF equals that of the
release run line for line. The deck ran 862 rules, the main rules and the extra ones, on one GDS of 144 MB.

::

    PASS  drc          3 of 3 items passed, 5076 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

No marker was found, so nothing needed a fix. The run took 85 minutes. Most of that is one part of the extra rules
(wells, implants, active, gate, contact, device and seal rules, 181 in all), which runs flat on one core for 78
minutes. The latch-up rules and the metal, via and fill-shape rules took 10 to 42 minutes each, side by side.

A first run on the layout before the closure changes was stopped after 48 minutes in favour of this one. The SRAMs
are the kit's black boxes, and density was not checked because the block holds no fill.
