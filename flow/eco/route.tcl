source flow/settings.tcl

# The stage routes the nets that the stage before it touched, on the database that it wrote.
set source_stage $::env(ECO_FROM)
set target_stage $::env(ECO_TO)

set_thread_count $thread_count
read_libraries
read_db $build_dir/$source_stage/$top.odb

set block [ord::get_db_block]
set report_dir $build_dir/$target_stage/reports
file mkdir $report_dir

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer 0.0
    set_global_routing_region_adjustment $core_box -layer $layer -adjustment $adjustment
}

# TOUCHED NETS
# Their wires go, and the incremental global route gives them new guides. Every other net keeps its wires.
set handle [open $build_dir/$source_stage/touched_nets.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle

remove_fillers
global_route -start_incremental
set rerouted 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: touched net $name is missing" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental
puts "eco: $rerouted nets rerouted"

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage $target_stage

check_antennas -report_file $report_dir/antenna.txt
report_wire_length -summary -detailed_route
report_design_area
