source flow/settings.tcl

# The stage before it is routed, so the clocks are propagated through the tree.
set_thread_count $thread_count
read_libraries
read_db $build_dir/route/$top.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_dir $build_dir/hold/reports
file mkdir $report_dir

# PARASITICS
# The flow's own extraction, as the route stage times it. At the fast corner it read release 1.0's worst hold 20 ps
# better than sign-off did (route stage +0.023 ns, sign-off +0.003 ns), and the margin below allows for that.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/$top.spef
read_spef $report_dir/$top.spef

# SETUP PATHS
# A driver sized on the global route can meet a longer wire after detailed routing, and the extracted slack then
# falls under the release's margin. On each path under the margin, a driver whose output slew is over the limit
# takes the next drive strength of its cell, so that no cell is added; a sized cell may move in legalization, and
# its nets are routed again.
set eco_setup_margin 0.35
set eco_slew_limit 0.3
set resized {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -sort_by_slack -unique_paths_to_endpoint \
    -slack_max $eco_setup_margin] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $eco_slew_limit} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || $inst in $resized} continue
        if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family drive]} continue
        foreach larger {2 4 8 16} {
            if {$larger <= $drive || ![llength [get_lib_cells -quiet */${family}_$larger]]} continue
            puts [format "eco: setup %.3f ns, %s %s to %s_%d" [get_property $path slack] [$inst getName] \
                [[$inst getMaster] getName] $family $larger]
            replace_cell [get_cells [get_full_name [get_cells -of_objects $pin]]] ${family}_$larger
            lappend resized $inst
            break
        }
    }
}
puts "eco: [llength $resized] cells sized for setup"

# HOLD ENDPOINTS
# The chip's own clock tree can read hold inside the block a few ps worse than the block alone, so every endpoint
# is brought to the ECO's hold margin in both modes: 20 ps for the chip, 20 ps for the extraction and 10 ps spare.
# The delay goes on the endpoint's own pin and next to it, where the macro halos keep room for it, so that no
# shared path slows down.
set eco_hold_margin 0.05
set delay_cell sg13g2_dlygate4sd1_1

proc hold_endpoints {} {
    global eco_hold_margin
    set pins [dict create]
    foreach mode {func shift} {
        set_mode $mode
        foreach path [find_timing_paths -path_delay min -group_path_count 200 -sort_by_slack \
            -unique_paths_to_endpoint -slack_max $eco_hold_margin] {
            set pin [get_full_name [$path pin]]
            set slack [$path slack]
            if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} { dict set pins $pin $slack }
        }
    }
    set_mode func
    return $pins
}

set endpoints [hold_endpoints]
set touched [dict create]
set added $resized
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set index 0
dict for {pin slack} $endpoints {
    puts [format "eco: hold %.1f ps at %s" [expr {$slack * 1e12}] $pin]
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin" }
    dict set touched [[$iterm getNet] getName] 1
    lassign [$iterm getAvgXY] found x y
    incr index
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
    set inst [$block findInst [get_name $buffer]]
    lappend added $inst
    foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            dict set touched [[$other getNet] getName] 1
        }
    }
}
puts "eco: $index delay cells"

# LEGALIZATION
# Only the delay cells and the sized cells move; every other cell is held where it is.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

write_stage hold
set handle [open $build_dir/hold/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
