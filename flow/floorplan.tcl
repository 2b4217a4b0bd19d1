source flow/settings.tcl

set_thread_count $thread_count
read_libraries
read_verilog $netlist
link_design $top
read_sdc $mode_sdc(func)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# AREA OF THE SCAN NETLIST
# Flops are counted at the size of their scan twin, because the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_flops $name]} {
        set master [$db findMaster [dict get $scan_flops $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The die is aspect times as wide as it is high, with the core margin rounded up to whole sites and rows.
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($core_margin / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set linear [expr {2 * $die_aspect * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $die_aspect * $core_target)) / (2 * $die_aspect)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$die_aspect * ($core_height + 2 * $margin_y) - 2 * $margin_x}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]

# The outline is frozen: the netlist's own size is printed for comparison but no longer moves the die.
if {[info exists frozen_rows]} {
    puts [format "floorplan: the netlist asks for %d rows of %d sites, the frozen outline has %d of %d" \
        $rows $sites $frozen_rows $frozen_sites]
    set rows $frozen_rows
    set sites $frozen_sites
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {$sites * $site_width}]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: standard cells %.0f um2, macros %.0f um2, target %.1f%%" $cell_area $macro_area [expr {100 * $target_utilization}]]
puts [format "floorplan: core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um, %.3f mm2, aspect %.4f" \
    $core_width $core_height $rows $sites $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
puts [format "floorplan: utilization %.2f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch $track_pitch_x -y_offset 0.0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

proc macro_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [macro_size $calibration_macro] calibration_width calibration_height
lassign [macro_size $memory_macro] memory_width memory_height

# Positions go onto the site grid, downwards, so that a macro at the top edge stays inside the core.
proc on_grid {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc put_macro {master name x y orientation} {
    global core_left core_bottom site_width row_height
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "floorplan: no instance $name of $master"
    }
    set x [on_grid $x $core_left $site_width]
    set y [on_grid $y $core_bottom $row_height]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts [format "floorplan: %s %s at %.2f %.2f" $name $orientation $x $y]
}

# Calibration rows: macros 0 and 1 on the north edge, 2 and 3 on the south edge, pins facing the band between.
set second_x [expr {$core_left + $calibration_width + $macro_gap}]
set north_y [expr {$core_top - $calibration_height}]
put_macro $calibration_macro u_calib.gen_macro\[0\].u_sram.u_macro $core_left $north_y R0
put_macro $calibration_macro u_calib.gen_macro\[1\].u_sram.u_macro $second_x $north_y R0
put_macro $calibration_macro u_calib.gen_macro\[2\].u_sram.u_macro $core_left $core_bottom MX
put_macro $calibration_macro u_calib.gen_macro\[3\].u_sram.u_macro $second_x $core_bottom MX
set calibration_east [expr {$second_x + $calibration_width}]

# Projection stack on the north edge, pins facing south
set projection_x [expr {$calibration_east + $stack_spacing}]
for {set i 0} {$i < 3} {incr i} {
    set y [expr {$core_top - ($i + 1) * $memory_height - $i * $stack_channel}]
    put_macro $memory_macro u_projection.gen_macro\[$i\].u_sram.u_macro $projection_x $y R0
}

# Average stack in the south-east corner, pins facing north
set average_x [expr {$core_right - $memory_width}]
for {set i 0} {$i < 2} {incr i} {
    set y [expr {$core_bottom + $i * ($memory_height + $stack_channel)}]
    put_macro $memory_macro u_average.gen_macro\[$i\].u_sram.u_macro $average_x $y MX
}

# HALOS
# Rows are cut around each macro, so the halo stays free of cells and rails.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set calibration_top_south [expr {$core_bottom + $calibration_height + $macro_halo}]
set calibration_bottom_north [expr {$core_top - $calibration_height - $macro_halo}]
set average_top [expr {$core_bottom + 2 * $memory_height + $stack_channel + $macro_halo}]
set south_first [expr {$calibration_east + $macro_halo}]
set south_last [expr {$average_x - $macro_halo}]

set west_pins [get_ports {in_valid in_first in_data[*] in_ready}]
set east_pins [get_ports {spec_* rec_*}]
set south_pins [get_ports {ahb_* clk fab_clk rst_n fab_rst_n scan_en test_mode scan_in[*] scan_out[*]}]

set_io_pin_constraint -pin_names $west_pins -region left:$calibration_top_south-$calibration_bottom_north
set_io_pin_constraint -pin_names $east_pins -region right:$average_top-$core_top
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_first-$south_last
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_stage floorplan
