# One box for each of the divider's twelve units, in a grid over the north half of the west band.
# The units are alike and share one request bus, so the placer mixes their cells. Each box keeps one unit's
# remainder, subtractor and quotient together. The divider's request and result logic stays free.
set unit_patterns [list {^u_divider\.gen_unit\\?\[\d+\\?\]}]
set unit_side [microns $divider_unit_side]
set grid_top [expr {[$calibration(0) yMin] - $halo - [microns $lane_gap]}]
for {set unit 0} {$unit < 12} {incr unit} {
    set x0 [expr {$core_left + ($unit % 4) * ($unit_side + $channel)}]
    set y1 [expr {$grid_top - ($unit / 4) * ($unit_side + $channel)}]
    set region_boxes(divider$unit) [list [list $x0 [expr {$y1 - $unit_side}] [expr {$x0 + $unit_side}] $y1]]
    set region_units(divider$unit) [list u_divider.gen_unit\[$unit\]]
}
