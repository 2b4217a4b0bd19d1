# A scan netlist of the nine macros alone in an outline sized for 40% starting utilization: 408 rows of 5138
# sites hold 1,521,687 um2 of macros in 3,803,529 um2 of core.
# role: scan
# expect: FAIL: starting utilization 40.01% is 62% within half a point
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saluda_sme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2506560 1587600 ) ;
ROW ROW_0 CoreSite 20160 22680 FS DO 5138 BY 1 STEP 480 0 ;
ROW ROW_407 CoreSite 20160 1561140 N DO 5138 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_calib.gen_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 20160 1228320 ) N ;
    - u_calib.gen_macro\[1\].u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 824640 1228320 ) N ;
    - u_calib.gen_macro\[2\].u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 20160 22680 ) FS ;
    - u_calib.gen_macro\[3\].u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 824640 22680 ) FS ;
    - u_projection.gen_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1728960 1446660 ) N ;
    - u_projection.gen_macro\[1\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1728960 1246320 ) N ;
    - u_projection.gen_macro\[2\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1728960 1049760 ) N ;
    - u_average.gen_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1702080 22680 ) FS ;
    - u_average.gen_macro\[1\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1702080 219240 ) FS ;
END COMPONENTS
END DESIGN
