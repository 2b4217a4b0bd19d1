Layer density of release 3.2 without fill
=========================================

Run density-3 was ``make density`` on the final GDS of release 3.2, which ``make finish`` built on commit a322ca3
(the same final DEF as signoff-11). The deck is the kit's density deck alone (``run_drc.py --density_only``, four
threads), over the whole die and in windows, with the SRAMs' own layout in the GDS. It ran beside a whole sign-off
run.

::

    Activ      Density % = 32.45%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 20.71%  [Min = 15.00%]
    Metal1     Density % = 28.50%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 15.68%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 19.11%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 19.18%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 13.01%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 13.01%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    LBE        Density % =  0.00%  [Max = 20.00%]
    failed rules: AFil.g M1.j M2.j M2Fil.h M3.j M3Fil.h M4.j M4Fil.h M5.j M5Fil.h TM1.c TM2.c

The figures are release 3.0's (density-2) within 0.23 points on every layer, and the same rules fail: the block
needs fill on every layer except GatPoly, and no layer is over its maximum. The sign-off command checks no density
on a block without fill, and this run is not a sign-off item. It tells the chip how much fill the block's area
needs (interface, section "Fill").
