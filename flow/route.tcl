source flow/settings.tcl

read_stage cts both

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_dir $build_dir/route/reports
file mkdir $report_dir

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# LAYER ADJUSTMENTS
# The margin between core and die holds no cells, so the layers keep their whole capacity there and the cuts apply to
# the core alone. Routes round the average stack pass through the east margin.
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer 0.0
    set_global_routing_region_adjustment $core_box -layer $layer -adjustment $adjustment
}

# GLOBAL ROUTE AND REPAIR
# Only the nets that the repair touches are routed again, so that the other routes keep the wires they were timed on.
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $report_dir/antenna_global.txt

# DETAILED ROUTE
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which drops the router's patches.
write_stage route

# REPORTS
check_antennas -report_file $report_dir/antenna.txt
report_wire_length -summary -detailed_route
report_design_area
