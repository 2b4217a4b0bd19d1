# The input path (ingress, lanes and column sum) packed over the south calibration pair, next to the west pins.
# It carries most of the block's toggles, so its box is sized for its cells at about 60% and holds no other unit.
# The box keeps off the macro pins, so that the read-data registers of the calibration memory sit between.
set input_bottom [expr {[$calibration(3) yMax] + $halo + [microns $lane_gap]}]
set input_top [expr {$input_bottom + [microns $input_depth]}]
set region_boxes(input) [list [list $core_left $input_bottom $calibration_east $input_top]]
set region_units(input) {u_ingress u_column_sum}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend region_units(input) gen_lane\[$lane\]
}
