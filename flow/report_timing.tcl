if {![info exists report_dir]} {
    source flow/settings.tcl
    set mode $::env(TIMING_MODE)
    set stage $::env(TIMING_STAGE)
    read_stage $stage $mode
    set report_dir $build_dir/$stage/reports
    file mkdir $report_dir
} else {
    set stage place
    set mode func
}

# Routed stages are timed on extracted wires, earlier ones on estimates from the placement.
if {$stage in {route reroute final}} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/$stage/$top.spef
    read_spef $build_dir/$stage/$top.spef
} else {
    estimate_parasitics -placement
}

foreach corner $corners {
    puts [format "timing %s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $mode $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 1000 -sort_by_slack -slack_max 0 -format end -digits 3 \
    > $report_dir/setup_${mode}_slow_ends.txt
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -unique_paths_to_endpoint \
    -fields {fanout capacitance slew} -digits 3 > $report_dir/setup_${mode}_slow.txt
report_checks -path_delay min -corner slow -group_path_count 20 -sort_by_slack -unique_paths_to_endpoint -digits 3 \
    > $report_dir/hold_${mode}_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -unique_paths_to_endpoint -digits 3 \
    > $report_dir/hold_${mode}_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_${mode}.txt

# CLOCKS
# Latency is taken over the register clock pins. Skew is the timer's, whose checks include the clock gates.
proc report_value {command pattern} {
    with_output_to_variable text $command
    if {![regexp $pattern $text -> value]} { error "report: '$command' gave no value" }
    return $value
}

if {$::clock_tree_built} {
    foreach corner $corners {
        foreach clock [get_clocks *] {
            set name [get_name $clock]
            set latency [list report_clock_latency -clocks $name -scenes $corner -digits 3]
            set early [report_value $latency {rise -> rise.*?([-0-9.]+)\s+[-0-9.]+ latency}]
            set late [report_value $latency {rise -> rise.*?[-0-9.]+\s+([-0-9.]+) latency}]
            set setup_skew [report_value [list report_clock_skew -setup -clocks $name -scenes $corner -digits 3] \
                {([-0-9.]+) setup skew}]
            set hold_skew [report_value [list report_clock_skew -hold -clocks $name -scenes $corner -digits 3] \
                {([-0-9.]+) hold skew}]
            puts [format "clock %s %s %s: latency %.3f to %.3f ns, setup skew %.3f ns, hold skew %.3f ns" $mode \
                $corner $name $early $late $setup_skew $hold_skew]
        }
    }
    report_clock_skew > $report_dir/clock_skew_${mode}.txt
    report_clock_latency > $report_dir/clock_latency_${mode}.txt
}
