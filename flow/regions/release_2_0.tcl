# Unit regions of release 2.0
source flow/regions/lanes.tcl

# Band between the lane strips, from west to east: column sum in the middle, moments multiplier and fit, divider
set band_bottom [expr {[$calibration(3) yMax] + $halo + $lane_gap_dbu + $lane_depth_dbu + $channel}]
set band_top [expr {[$calibration(1) yMin] - $halo - $lane_gap_dbu - $lane_depth_dbu - $channel}]
set band_width [expr {$calibration_east - $core_left}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set band_height [expr {$band_top - $band_bottom}]
set moments_west [expr {$core_left + 3 * $band_width / 8}]
set divider_west [expr {$core_left + 11 * $band_width / 16}]
set region_boxes(column_sum) [list [list [expr {$core_left + $band_width / 8}] \
    [expr {$band_middle - $band_height / 6}] [expr {$moments_west - $channel}] [expr {$band_middle + $band_height / 6}]]]
set region_units(column_sum) u_column_sum
set region_boxes(moments) [list [list $moments_west $band_bottom [expr {$divider_west - $channel}] $band_top]]
set region_units(moments) {u_moments u_fit}

# Centre, between the calibration pairs and the average stack: pager under the projection stack and in its pin
# channels, the divider's east part, the post pass and segmenter towards the table
set centre_west [expr {$calibration_east + $halo}]
set centre_east [expr {$average_west - $channel}]
set centre_bottom [expr {$average_top + $halo}]
set pager_top [expr {$projection_bottom - $halo}]
set pager_bottom [expr {$pager_top - [microns $pager_depth]}]
set centre_top [expr {$pager_bottom - $channel}]
set post_west [expr {$centre_west + 2 * ($centre_east - $centre_west) / 5}]
set region_boxes(pager) [list [list $projection_west $pager_bottom $projection_east $pager_top]]
for {set m 0} {$m < 2} {incr m} {
    set upper [macro_box u_projection.gen_macro\[$m\].u_sram.u_macro]
    set lower [macro_box u_projection.gen_macro\[[expr {$m + 1}]\].u_sram.u_macro]
    lappend region_boxes(pager) [list $projection_west [expr {[$lower yMax] + $halo}] $projection_east \
        [expr {[$upper yMin] - $halo}]]
}
set region_units(pager) {u_pager u_projection}
set region_boxes(divider) [list \
    [list $divider_west $band_bottom $calibration_east $band_top] \
    [list $centre_west $centre_bottom [expr {$post_west - $channel}] $centre_top]]
set region_units(divider) u_divider
set region_boxes(post) [list [list $post_west $centre_bottom $centre_east $centre_top]]
set region_units(post) {u_post u_segmenter}

# East, above the average stack: the spike table, and the output logic in a strip along the egress pins. The average logic
# has no region. The rows over the west part of its stack and beside it are left free for it, so that the lower
# macro is reached through the west end of its pin channel and not along the die edge. The corner under the
# projection stack keeps a channel, because the routes into the stack's pin channels pass it.
set average_room [microns $average_depth]
set east_bottom [expr {$centre_bottom + $average_room}]
set average_beside [expr {$average_west - $halo - $average_room}]
set table_west [expr {$projection_east + $halo + $channel}]
set output_west [expr {$core_right - [microns $output_depth]}]
set region_boxes(table) [list \
    [list $average_west $east_bottom $table_west $centre_top] \
    [list $table_west $east_bottom [expr {$output_west - $channel}] $core_top] \
    [list [expr {$average_west + 2 * $average_room}] $centre_bottom [expr {$output_west - $channel}] $east_bottom]]
set region_units(table) u_spike_table
set region_boxes(output) [list [list $output_west $centre_bottom $core_right $core_top]]
set region_units(output) {u_record_out u_spectrum_out u_stall}

# South, between the south calibration pair and the average stack, behind the fabric pins
set region_boxes(fabric) [list [list $centre_west $core_bottom [expr {$average_beside - $channel}] $average_top]]
set region_units(fabric) {u_ahb u_fabric_cdc u_regs}
