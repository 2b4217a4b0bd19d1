if {![info exists report_dir]} {
    source flow/settings.tcl
    set mode $::env(TIMING_MODE)
    set stage $::env(TIMING_STAGE)
    read_stage $stage $mode
    set report_dir $build_dir/$stage/reports
    file mkdir $report_dir
} else {
    set mode func
}

estimate_parasitics -placement
puts "timing $mode: setup wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns"
puts "timing $mode: hold wns [format %.3f [sta::worst_slack -min]] ns, tns [format %.3f [sta::total_negative_slack -min]] ns"
report_checks -path_delay max -corner slow -group_path_count 1000 -sort_by_slack -slack_max 0 -format end -digits 3 \
    > $report_dir/setup_${mode}_slow_ends.txt
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -unique_paths_to_endpoint \
    -fields {fanout capacitance slew} -digits 3 > $report_dir/setup_${mode}_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -unique_paths_to_endpoint -digits 3 \
    > $report_dir/hold_${mode}_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_${mode}.txt
