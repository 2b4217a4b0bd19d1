Layer density of release 2.1 without fill
=========================================

Run density-1 was ``make density`` on commit 4774cb3: the kit's density deck alone (``run_drc.py --density_only``,
four threads) on the final GDS that ``make finish`` built on commit 02d5e72 from a final DEF equal to release 2.1's.
The GDS holds the SRAMs' own layout, so the figures count the macros too. The deck measures each layer over the
whole die (3139.20 x 1961.82 um) and in windows. It took 26 minutes. The deck lists the failed rules in no
fixed order; they are sorted here, as the target sorts them from the commit of this record on.

::

    Activ      Density % = 32.25%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 22.43%  [Min = 15.00%]
    Metal1     Density % = 26.86%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 14.21%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 17.22%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 16.80%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 11.91%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 12.90%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    LBE        Density % =  0.00%  [Max = 20.00%]
    failed rules: AFil.g M1.j M1Fil.h M2.j M2Fil.h M3.j M3Fil.h M4.j M4Fil.h M5.j M5Fil.h TM1.c TM2.c

The block carries no fill, and the deck fails it as expected: every layer but GatPoly is under its minimum over
the die (Activ 32.25% against 35%; Metal1 to Metal5 11.9 to 26.9% against 35%; TopMetal1 12.9% and TopMetal2, which
the block does not use, 0% against 25%), and the window rules for Activ and Metal1 to Metal5 fail too. No layer is
over its maximum, so fill at the chip only adds to what is there. Metal2 to Metal5 need the most: 18 to 23 points
over the die, more than the area of the block's own shapes on each of those layers.

The sign-off command checks no density on a block without fill, and this run is not a sign-off item. It tells the
chip how much fill the block's area needs (interface, section "Fill"). The markers by window are in the deck's
report in ``build/density/run``, not committed.
