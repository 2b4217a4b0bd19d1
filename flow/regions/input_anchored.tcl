# input_packed, with the fabric side and the settings registers held in a box beside the AHB pins, where the
# placement without regions puts them: packing the input path alone drew them 500 to 700 um west.
source flow/regions/input_packed.tcl
set fabric_left [expr {$calibration_east + $halo}]
set region_boxes(fabric) [list [list $fabric_left $core_bottom [expr {$fabric_left + [microns 380.0]}] \
    [expr {$core_bottom + [microns 540.0]}]]]
set region_units(fabric) {u_fabric_cdc u_regs}
