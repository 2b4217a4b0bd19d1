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
# Every signal pin keeps the edge and the order of release 2.1, so that the chip's wiring to the block keeps its
# order. Each interface has the stretch of edge that the data flow gives it, between the macros that border it,
# and a pin keeps its relative place in that stretch as the outline changes. The pins are read from release 2.1's
# floorplan DEF, which names each port once with one shape.
if {![info exists ::env(RELEASE_PIN_DEF)] || ![file readable $::env(RELEASE_PIN_DEF)]} {
    error "floorplan: RELEASE_PIN_DEF must name the floorplan DEF of release 2.1"
}
set pin_def $::env(RELEASE_PIN_DEF)

proc signal_pins {path} {
    set handle [open $path]
    set units ""
    set die ""
    while {[gets $handle line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
        regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $line -> die_x die_y
        if {[info exists die_x]} { set die [list $die_x $die_y] }
        if {[regexp {^PINS \d+ ;} $line]} break
    }
    set pins [dict create]
    set statement ""
    set ended 0
    while {[gets $handle line] >= 0} {
        if {[string match "END PINS*" $line]} {
            set ended 1
            break
        }
        append statement " " [string trim $line]
        if {![string match "*;" $statement]} continue
        set statement [string trim [string map {"\\" ""} $statement]]
        if {![regexp {^- (\S+) } $statement -> name]} {
            error "floorplan: $path has an unreadable pin: [string range $statement 0 80]"
        }
        if {[string first "+ SPECIAL" $statement] < 0} {
            dict set pins $name $statement
        }
        set statement ""
    }
    close $handle
    if {$units eq "" || [llength $die] != 2 || !$ended} {
        error "floorplan: $path has no units, no die area from the origin or no whole PINS section"
    }
    return [list $units $die $pins]
}

lassign [signal_pins $pin_def] pin_units release_die release_pins
if {$pin_units != $dbu} {
    error "floorplan: $pin_def has $pin_units units a micron, the design $dbu"
}

set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set missing {}
foreach port $ports {
    if {![dict exists $release_pins $port]} { lappend missing $port }
}
set extra {}
foreach port [dict keys $release_pins] {
    if {$port ni $ports} { lappend extra $port }
}
if {[llength $missing] || [llength $extra]} {
    error "floorplan: ports of the design not in $pin_def: [llength $missing] ([lrange $missing 0 7]),\
        ports of $pin_def not in the design: [llength $extra] ([lrange $extra 0 7])"
}

# Stretches of edge, from the macros that border them: the west band between the calibration rows, the east edge
# above the average stack, and the south edge between the south calibration pair and the average stack. The same
# rule gives release 2.1's stretches from its outline, whose macros stand at the same offsets from the core's edges.
proc pin_stretches {die_width die_height} {
    global margin_x margin_y calibration_width calibration_height memory_width memory_height macro_gap \
        stack_channel macro_halo
    set left $margin_x
    set bottom $margin_y
    set right [expr {$die_width - $margin_x}]
    set top [expr {$die_height - $margin_y}]
    set calibration_east [expr {$left + 2 * $calibration_width + $macro_gap}]
    dict create \
        west [list [expr {$bottom + $calibration_height + $macro_halo}] [expr {$top - $calibration_height - $macro_halo}]] \
        east [list [expr {$bottom + 2 * $memory_height + $stack_channel + $macro_halo}] $top] \
        south [list [expr {$calibration_east + $macro_halo}] [expr {$right - $memory_width - $macro_halo}]]
}

set release_width [expr {double([lindex $release_die 0]) / $dbu}]
set release_height [expr {double([lindex $release_die 1]) / $dbu}]
set old_stretches [pin_stretches $release_width $release_height]
set new_stretches [pin_stretches $die_width $die_height]

# Each pin's edge, its place along the edge and its shape, in release 2.1
set pin_pattern {^- \S+ \+ NET \S+ \+ DIRECTION (\S+) \+ USE SIGNAL \+ PORT \+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$}
set edge_pins [dict create west {} east {} south {}]
dict for {port statement} $release_pins {
    if {![regexp $pin_pattern $statement -> direction layer x0 y0 x1 y1 status x y]} {
        error "floorplan: pin $port of $pin_def is not one upright shape on one layer: $statement"
    }
    set bterm [$block findBTerm $port]
    if {[$bterm getIoType] ne $direction} {
        error "floorplan: port $port is [$bterm getIoType] in the design and $direction in $pin_def"
    }
    set centre_x [expr {($x + ($x0 + $x1) / 2.0) / $dbu}]
    set centre_y [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]
    set size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    if {$centre_x < 1.0} {
        set edge west
        set along $centre_y
        set depth $centre_x
    } elseif {$centre_x > $release_width - 1.0} {
        set edge east
        set along $centre_y
        set depth [expr {$release_width - $centre_x}]
    } elseif {$centre_y < 1.0} {
        set edge south
        set along $centre_x
        set depth $centre_y
    } else {
        error "floorplan: pin $port of $pin_def is on no edge that release 2.1 uses"
    }
    dict lappend edge_pins $edge [list $along $port $layer $size $depth $status]
}

# Each edge in order, from the stretch's start. A pin keeps at least the two tracks that the pin placer left
# between neighbours, and the last must still end inside the stretch.
set pin_pitch(Metal2) $track_pitch_x
set pin_pitch(Metal3) $track_pitch_y
dict for {edge pins} $edge_pins {
    lassign [dict get $old_stretches $edge] old_start old_end
    lassign [dict get $new_stretches $edge] new_start new_end
    set scale [expr {($new_end - $new_start) / ($old_end - $old_start)}]
    set previous ""
    set first ""
    foreach pin [lsort -real -index 0 $pins] {
        lassign $pin along port layer size depth status
        set pitch $pin_pitch($layer)
        set place [expr {round(($new_start + ($along - $old_start) * $scale) / $pitch) * $pitch}]
        if {$previous ne "" && $place < $previous + 2 * $pitch - 1e-6} {
            set place [expr {$previous + 2 * $pitch}]
        }
        if {$place < $new_start || $place > $new_end} {
            error [format "floorplan: pin %s at %.2f um lies outside the %s stretch %.2f to %.2f um" \
                $port $place $edge $new_start $new_end]
        }
        set previous $place
        if {$first eq ""} { set first $place }
        switch $edge {
            west { set location [list $depth $place] }
            east { set location [list [expr {$die_width - $depth}] $place] }
            south { set location [list $place $depth] }
        }
        set status [expr {$status eq "PLACED" ? "-placed_status" : ""}]
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size {*}$status
    }
    puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um, in the stretch from %.2f to %.2f um" \
        [llength $pins] $edge $first $previous $new_start $new_end]
}

write_stage floorplan

# CHECK OF THE PINS
# The DEF just written must give every signal pin the same edge, order, layer and shape as release 2.1's.
# A floorplan that fails here is deleted, so that make never takes it up.
proc reject_floorplan {message} {
    global build_dir top
    file delete $build_dir/floorplan/$top.odb $build_dir/floorplan/$top.def
    error "floorplan: $message"
}

proc edge_order {pins width} {
    set pattern {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ \S+ \( (-?\d+) (-?\d+) \)}
    set sides [dict create west {} east {} south {} north {}]
    dict for {port statement} $pins {
        regexp $pattern $statement -> layer x0 y0 x1 y1 x y
        set shape [list $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        if {$x < 1000} {
            dict lappend sides west [list $y $port $shape]
        } elseif {$x > $width - 1000} {
            dict lappend sides east [list $y $port $shape]
        } elseif {$y < 1000} {
            dict lappend sides south [list $x $port $shape]
        } else {
            dict lappend sides north [list $x $port $shape]
        }
    }
    dict map {side list} $sides { lmap pin [lsort -integer -index 0 $list] { lrange $pin 1 2 } }
}

lassign [signal_pins $build_dir/floorplan/$top.def] - placed_die placed_pins
if {[lsort [dict keys $placed_pins]] ne [lsort [dict keys $release_pins]]} {
    reject_floorplan "the DEF written lists other signal pins than $pin_def"
}
set placed_order [edge_order $placed_pins [lindex $placed_die 0]]
set release_order [edge_order $release_pins [lindex $release_die 0]]
foreach side {west east south north} {
    if {[dict get $placed_order $side] ne [dict get $release_order $side]} {
        reject_floorplan "the $side edge holds other pins, in another order or with other shapes, than in $pin_def"
    }
}
puts "floorplan: [dict size $placed_pins] signal pins on the edges and in the order of $pin_def"
