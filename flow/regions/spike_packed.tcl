# The spike table alone, packed to about 84% where the placement without regions puts it, east of the segmenter.
# It carries a fifth of the placement's wire but switches little, and without regions it fills about two
# thirds of its area. A strip along the east edge stays free for the output logic, and the rows over the average
# stack for the average logic.
set spike_east [expr {$core_right - [microns $output_depth]}]
set spike_bottom [expr {$average_top + $halo + [microns $average_depth] - [microns 40.0]}]
set region_boxes(spike) [list [list [expr {$spike_east - [microns $spike_width]}] $spike_bottom $spike_east \
    [expr {$spike_bottom + [microns $spike_height]}]]]
set region_units(spike) {u_spike_table}
