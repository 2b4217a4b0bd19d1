# Unit regions from the measured connections between units
source flow/regions/lanes.tcl

# WEST BAND
# Between the lane strips: the column sum at the west end, beside the lanes of the west macros, and the spike
# table over the rest, which takes its entries from the segmenter in the centre.
set band_bottom [expr {[$calibration(3) yMax] + $halo + $lane_gap_dbu + $lane_depth_dbu + $channel}]
set band_top [expr {[$calibration(1) yMin] - $halo - $lane_gap_dbu - $lane_depth_dbu - $channel}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set band_height [expr {$band_top - $band_bottom}]
set column_sum_east [expr {$core_left + [microns $column_sum_width]}]
set region_boxes(column_sum) [list [list $core_left [expr {$band_middle - $band_height / 4}] $column_sum_east \
    [expr {$band_middle + $band_height / 4}]]]
set region_units(column_sum) u_column_sum
set region_boxes(table) [list [list [expr {$column_sum_east + $channel}] $band_bottom $calibration_east $band_top]]
set region_units(table) u_spike_table

# CENTRE
# Under the pager: the post pass, the fit and the segmenter. The fit takes its sums from the pager and returns the
# fit to the post pass, and the segmenter takes the post pass's results to the table.
set centre_west [expr {$calibration_east + $halo}]
set centre_east [expr {$average_west - $channel}]
set centre_bottom [expr {$average_top + $halo}]
set pager_top [expr {$projection_bottom - $halo}]
set pager_bottom [expr {$pager_top - [microns $pager_depth]}]
set centre_top [expr {$pager_bottom - $channel}]
set region_boxes(post) [list [list $centre_west $centre_bottom $centre_east $centre_top]]
set region_units(post) {u_post u_fit u_segmenter}
set region_boxes(pager) [list [list $projection_west $pager_bottom $projection_east $pager_top]]
for {set m 0} {$m < 2} {incr m} {
    set upper [macro_box u_projection.gen_macro\[$m\].u_sram.u_macro]
    set lower [macro_box u_projection.gen_macro\[[expr {$m + 1}]\].u_sram.u_macro]
    lappend region_boxes(pager) [list $projection_west [expr {[$lower yMax] + $halo}] $projection_east \
        [expr {[$upper yMin] - $halo}]]
}
set region_units(pager) {u_pager u_projection}

# EAST
# Over the average stack and east of the projection stack: the moments multiplier with its divider, beside the
# record logic that sends the moment jobs and takes their results, and the output logic in a strip along the
# egress pins. The rows just over the average stack stay free for the average logic.
set average_room [microns $average_depth]
set east_bottom [expr {$centre_bottom + $average_room}]
set output_west [expr {$core_right - [microns $output_depth]}]
set region_boxes(moments) [list \
    [list $average_west $east_bottom [expr {$output_west - $channel}] \
        [expr {$pager_bottom - $channel}]] \
    [list [expr {$projection_east + $halo + $channel}] [expr {$pager_bottom - $channel}] \
        [expr {$output_west - $channel}] $core_top]]
set region_units(moments) {u_moments u_divider}
set region_boxes(output) [list [list $output_west $centre_bottom $core_right $core_top]]
set region_units(output) {u_record_out u_spectrum_out u_stall}

# SOUTH
# Between the south calibration pair and the average stack, behind the fabric pins
set region_boxes(fabric) [list [list $centre_west $core_bottom [expr {$average_west - $halo - $average_room - $channel}] \
    $average_top]]
set region_units(fabric) {u_ahb u_fabric_cdc u_regs}
