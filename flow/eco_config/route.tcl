source flow/eco_config/settings.tcl

# Only the nets that the edit touched are routed, on the change's layers. Every other net is held as fixed wire, so
# that the router neither moves nor reroutes it, and no cell is added: antennas are cured with metal bridges alone.
set_thread_count $thread_count
read_libraries
read_db $build_dir/edit/$top.odb

set block [ord::get_db_block]
set report_dir $build_dir/reroute/reports
file mkdir $report_dir

set_dont_use $dont_use_cells
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer

set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer 0.0
    set_global_routing_region_adjustment $core_box -layer $layer -adjustment $adjustment
}

# TOUCHED NETS
# A net that lost a pin is routed anew, and one that only gained pins keeps its wire and gets branches.
set handle [open $build_dir/edit/touched_nets.txt]
set lines [split [string trim [read $handle]] "\n"]
close $handle

set touched [dict create]
foreach line $lines {
    lassign [split $line "\t"] name how
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: touched net $name is missing" }
    dict set touched $net $how
}

# SPARE GROUP NETS
# A net that lies wholly inside a spare group in use (the closed gate's clock, a tie of the spare registers) may
# move to free a pin of the group's gates.
set used_groups [dict create]
dict for {net how} $touched {
    foreach iterm [$net getITerms] {
        if {[regexp {^(gen_spare\\\[\d+\\\]\.u_spare)\.} [[$iterm getInst] getName] -> group]} {
            dict set used_groups $group 1
        }
    }
}
set free_nets [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(gen_spare\\\[\d+\\\]\.u_spare)\.} [$inst getName] -> group]} continue
    if {![dict exists $used_groups $group]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched $net]} continue
        set inside 1
        foreach other [$net getITerms] {
            if {[string first "$group." [[$other getInst] getName]] != 0} { set inside 0 }
        }
        if {$inside} { dict set free_nets $net 1 }
    }
}
puts "eco: [dict size $used_groups] spare groups in use, [dict size $free_nets] nets inside them free to move"

# HELD NETS
set held {}
foreach net [$block getNets] {
    if {[dict exists $touched $net] || [dict exists $free_nets $net] || [$net isSpecial]} continue
    lappend held [list $net [$net isDoNotTouch] [$net getWireType]]
    $net setDoNotTouch 1
    if {[$net getWire] ne "NULL"} { $net setWireType FIXED }
}
puts "eco: [dict size $touched] nets to route, [llength $held] held"

# ROUTE
global_route -start_incremental
dict for {net how} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $how eq "anew"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $eco_bottom_layer \
    -top_routing_layer $eco_top_layer -bridge_antennas -no_timing -verbose 1

foreach item $held {
    lassign $item net touch type
    $net setDoNotTouch $touch
    if {[$net getWire] ne "NULL"} { $net setWireType $type }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

check_antennas -report_file $report_dir/antenna.txt
write_stage reroute
report_wire_length -summary -detailed_route
