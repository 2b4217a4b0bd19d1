Layer density of release 3.0 without fill
=========================================

Run density-2 was ``make density`` on the final GDS that ``make finish`` built on commit 8a51363, the layout of
release 3.0 (the same final DEF as signoff-9). The deck is the kit's density deck alone (``run_drc.py
--density_only``, four threads), which measures each layer over the whole die (3036.48 x 1897.56 um) and in
windows. The GDS holds the SRAMs' own layout, so the figures count the macros too. It took 20 minutes.

::

    Activ      Density % = 32.45%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 20.71%  [Min = 15.00%]
    Metal1     Density % = 28.51%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 15.64%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 19.01%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 18.95%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 13.01%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 13.01%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    LBE        Density % =  0.00%  [Max = 20.00%]
    failed rules: AFil.g M1.j M2.j M2Fil.h M3.j M3Fil.h M4.j M4Fil.h M5.j M5Fil.h TM1.c TM2.c

The denser outline raises every routing layer by 1.1 to 2.1 points against release 2.1 (density-1), and GatPoly
falls by 1.7 points, but the block still needs fill on every layer except GatPoly: Activ 32.45% against 35%,
Metal1 to Metal5 13.0 to 28.5% against 35%, TopMetal1 13.0% and TopMetal2 0% against 25%. The window rule for
Metal1 (M1Fil.h) no longer fails, and those for Activ and Metal2 to Metal5 still do. No layer is over its maximum.

The sign-off command checks no density on a block without fill, and this run is not a sign-off item. It tells the
chip how much fill the block's area needs (interface, section "Fill").
