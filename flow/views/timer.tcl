source flow/views/views.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set rc [dict get $corner_rc $corner]
set stem [model_stem $mode $corner]

# The layout is extracted afresh rather than read from the views' SPEF. Ports are driven with sharp edges and no
# load, and clocks lose their uncertainty, which belongs to the chip.
read_corner $corner
set ::clock_tree_built 1
read_sdc $view_dir/work/${mode}_model.sdc
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]
set_clock_uncertainty 0 [all_clocks]
extract_parasitics -ext_model_file $view_dir/rc/$rc.rules
write_spef $view_dir/work/timer_$stem.spef
read_spef $view_dir/work/timer_$stem.spef

set figures [list "mode $mode" "corner $corner" "database $db_dir/$top.odb"]

# PORTS
set clock_ports {}
foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    lappend clock_ports $source
    lappend figures "clock [get_name $clock] $source [get_property $clock period]"
}
foreach port [get_ports *] {
    lappend figures "port [get_full_name $port] [get_property $port direction]"
}
set data_inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set name
}]
set outputs [lmap port [all_outputs] { get_full_name $port }]

# Each path of a report: its kind (the check at its end, or max_delay and min_delay under an exception), the times
# of the launch and capture edges, arrival and slack.
proc report_paths {command} {
    with_output_to_variable text $command
    set paths {}
    foreach block [lrange [split [regsub -all {\nStartpoint:} "\n$text" "\x01"] "\x01"] 1 end] {
        set kind ""
        set edges [regexp -all -inline {([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $block]
        if {[regexp {\s(max_delay|min_delay)\n} $block -> exception]} {
            set kind $exception
        } elseif {[regexp {library (setup|hold|recovery|removal) time} $block -> check]} {
            set kind $check
        } elseif {[regexp {output external delay} $block]} {
            set kind output
        }
        if {![regexp {([-0-9.]+)\s+data arrival time} $block -> arrival] ||
            ![regexp {([-0-9.]+)\s+slack \(} $block -> slack] || $kind eq ""} {
            error "timer: unread path in\n$block"
        }
        lappend paths [list $kind [lindex $edges 1] [lindex $edges 3] $arrival $slack]
    }
    return $paths
}

# INPUTS
# With the data at the port on the clock edge, a setup or recovery requirement is the capture edge less the
# slack, and a hold or removal requirement the negated slack less the capture edge. The constraints' own port
# delays go first.
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [get_ports $data_inputs]
    unset_output_delay -clock $clock [get_ports $outputs]
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock [get_ports $data_inputs]
    foreach port $data_inputs {
        set found {}
        foreach delay {max min} {
            set command [list report_checks -from [get_ports $port] -to $clock -path_delay $delay \
                -group_path_count 1 -digits 6]
            foreach path [report_paths $command] {
                lassign $path kind launch capture arrival slack
                switch -- $kind {
                    setup - recovery { set value [expr {$capture - $slack}] }
                    hold - removal { set value [expr {-$slack - $capture}] }
                    default { dict set found $kind bound; continue }
                }
                if {![dict exists $found $kind] || $value > [dict get $found $kind]} {
                    dict set found $kind $value
                }
            }
        }
        dict for {kind value} $found {
            if {$value eq "bound"} {
                lappend figures "bound $port $name $kind"
            } else {
                lappend figures [format "check %s %s %s %.6f" $port $name $kind $value]
            }
        }
    }
    unset_input_delay -clock $clock [get_ports $data_inputs]
}

# OUTPUTS AND CLOCK TREE
# The model gives delays without derates, which the chip applies to the block's arcs as to its own cells.
unset_timing_derate
foreach clock [all_clocks] {
    set name [get_name $clock]
    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach port $outputs {
        foreach delay {max min} {
            set command [list report_checks -from $clock -to [get_ports $port] -path_delay $delay \
                -group_path_count 1 -digits 6]
            foreach path [report_paths $command] {
                lassign $path kind launch capture arrival slack
                if {$kind eq "output"} {
                    lappend figures [format "output %s %s %s %.6f" $port $name $delay [expr {$arrival - $launch}]]
                } else {
                    lappend figures "bound $port $name $kind"
                }
            }
        }
    }
    unset_output_delay -clock $clock [get_ports $outputs]

    with_output_to_variable text [list report_clock_latency -clocks $name -digits 6]
    foreach edge {rise fall} {
        if {![regexp "$edge -> $edge.*?(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency" $text -> early late]} {
            error "timer: no $edge latency of $name"
        }
        lappend figures "latency $name min $edge $early" "latency $name max $edge $late"
    }
}

lappend figures end
write_file $view_dir/timer_$stem.txt "[join $figures \n]\n"
