source flow/settings.tcl

read_stage pdn

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_dir $build_dir/place/reports
file mkdir $report_dir

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL PLACEMENT
set placement_options [list -density $place_density]
if {$timing_driven} { lappend placement_options -timing_driven }
if {$routability_driven} { lappend placement_options -routability_driven }
global_placement {*}$placement_options

# SCAN CHAINS
source flow/stitch.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0
detailed_placement
improve_placement
check_placement -verbose

write_stage place

# UTILIZATION
report_design_area

# REGION DENSITY
proc macro_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "place: no macro $name" }
    return [$inst getBBox]
}
set core [$block getCoreArea]
set calibration_east [[macro_box u_calib.gen_macro\[1\].u_sram.u_macro] xMax]
set calibration_south_top [[macro_box u_calib.gen_macro\[3\].u_sram.u_macro] yMax]
set calibration_north_bottom [[macro_box u_calib.gen_macro\[1\].u_sram.u_macro] yMin]
set average_west [[macro_box u_average.gen_macro\[1\].u_sram.u_macro] xMin]
set average_top [[macro_box u_average.gen_macro\[1\].u_sram.u_macro] yMax]
set east_third [expr {[$core xMin] + 2 * ([$core xMax] - [$core xMin]) / 3}]
set regions [list \
    west [list [$core xMin] $calibration_south_top $calibration_east $calibration_north_bottom] \
    centre [list $calibration_east $average_top $east_third [$core yMax]] \
    east [list $east_third $average_top [$core xMax] [$core yMax]] \
    south [list $calibration_east [$core yMin] $average_west $average_top]]

proc overlap {a0 a1 b0 b1} {
    expr {max(0, min($a1, $b1) - max($a0, $b0))}
}

set density_report [open $report_dir/density.txt w]
foreach {region box} $regions {
    lassign $box x0 y0 x1 y1
    set free 0.0
    foreach row [$block getRows] {
        set r [$row getBBox]
        set free [expr {$free + double([overlap [$r xMin] [$r xMax] $x0 $x1]) * [overlap [$r yMin] [$r yMax] $y0 $y1]}]
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set b [$inst getBBox]
        set used [expr {$used + double([overlap [$b xMin] [$b xMax] $x0 $x1]) * [overlap [$b yMin] [$b yMax] $y0 $y1]}]
    }
    set line [format "%-7s %8.1f %8.1f %8.1f %8.1f um  cells %10.0f um2  rows %10.0f um2  density %5.1f%%" $region \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {$free > 0 ? 100 * $used / $free : 0}]]
    puts "density: $line"
    puts $density_report $line
}
close $density_report

# TIMING
source flow/report_timing.tcl

# CONGESTION
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt
