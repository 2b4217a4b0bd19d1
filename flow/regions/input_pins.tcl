# The input path (ingress, lanes and column sum) in front of the west pins, over the height of the in_data pins.
# The nets from the pins to the ingress registers and on to the lanes are the busiest long nets of the block.
set input_pins [lmap bterm [$block getBTerms] {
    if {![string match in_data* [$bterm getName]]} continue
    set bterm
}]
set pins_bottom $core_top
set pins_top $core_bottom
foreach bterm $input_pins {
    set box [$bterm getBBox]
    set pins_bottom [expr {min($pins_bottom, [$box yMin])}]
    set pins_top [expr {max($pins_top, [$box yMax])}]
}
set input_bottom [expr {max($pins_bottom, [$calibration(3) yMax] + $halo + [microns $lane_gap])}]
set region_boxes(input) [list [list $core_left $input_bottom [expr {$core_left + [microns $input_reach]}] $pins_top]]
set region_units(input) {u_ingress u_column_sum}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend region_units(input) gen_lane\[$lane\]
}
