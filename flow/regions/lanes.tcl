# Lanes 2m and 2m+1 read macro m, whose rows leave on the west and east half of its pin edge. The strip keeps
# off the pins, so that the read-data registers of the calibration memory sit between.
set lane_gap_dbu [microns $lane_gap]
set lane_depth_dbu [microns $lane_depth]
for {set lane 0} {$lane < 8} {incr lane} {
    set macro $calibration([expr {$lane / 2}])
    set middle [expr {([$macro xMin] + [$macro xMax]) / 2}]
    if {$lane % 2 == 0} {
        set x0 [$macro xMin]
        set x1 [expr {$middle - $channel / 2}]
    } else {
        set x0 [expr {$middle + $channel / 2}]
        set x1 [$macro xMax]
    }
    if {$lane < 4} {
        set y1 [expr {[$macro yMin] - $halo - $lane_gap_dbu}]
        set y0 [expr {$y1 - $lane_depth_dbu}]
    } else {
        set y0 [expr {[$macro yMax] + $halo + $lane_gap_dbu}]
        set y1 [expr {$y0 + $lane_depth_dbu}]
    }
    set region_boxes(lane$lane) [list [list $x0 $y0 $x1 $y1]]
    set region_units(lane$lane) [list gen_lane\[$lane\]]
}
