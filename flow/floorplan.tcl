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
# Every signal pin goes exactly where release 1.1 has it, so that the block keeps its place in the chip. The pins
# are read from that release's DEF, which names each port once with one shape.
if {![info exists ::env(RELEASE_PIN_DEF)] || ![file readable $::env(RELEASE_PIN_DEF)]} {
    error "floorplan: RELEASE_PIN_DEF must name the DEF of release 1.1"
}
set pin_def $::env(RELEASE_PIN_DEF)

proc signal_pins {path} {
    set handle [open $path]
    set units ""
    while {[gets $handle line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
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
    if {$units eq "" || !$ended} {
        error "floorplan: $path has no units or no whole PINS section"
    }
    return [list $units $pins]
}

lassign [signal_pins $pin_def] pin_units release_pins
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

set pin_pattern {^- \S+ \+ NET \S+ \+ DIRECTION (\S+) \+ USE SIGNAL \+ PORT \+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$}
dict for {port statement} $release_pins {
    if {![regexp $pin_pattern $statement -> direction layer x0 y0 x1 y1 status x y]} {
        error "floorplan: pin $port of $pin_def is not one upright shape on one layer: $statement"
    }
    set bterm [$block findBTerm $port]
    if {[$bterm getIoType] ne $direction} {
        error "floorplan: port $port is [$bterm getIoType] in the design and $direction in $pin_def"
    }
    set centre [list [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]]
    set size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    set status [expr {$status eq "PLACED" ? "-placed_status" : ""}]
    place_pin -pin_name $port -layer $layer -location $centre -pin_size $size {*}$status
}

write_stage floorplan

# CHECK OF THE PINS
# The DEF just written must give every signal pin the same statement, in the same order, as release 1.1's.
lassign [signal_pins $build_dir/floorplan/$top.def] - placed_pins
# A floorplan that fails here is deleted, so that make never takes it up.
proc reject_floorplan {message} {
    global build_dir top
    file delete $build_dir/floorplan/$top.odb $build_dir/floorplan/$top.def
    error "floorplan: $message"
}
if {[dict keys $placed_pins] ne [dict keys $release_pins]} {
    reject_floorplan "the DEF written lists other signal pins, or in another order, than $pin_def"
}
set moved {}
dict for {port statement} $release_pins {
    if {[dict get $placed_pins $port] ne $statement} { lappend moved $port }
}
if {[llength $moved]} {
    set port [lindex $moved 0]
    reject_floorplan "[llength $moved] pins differ from $pin_def, first $port:\
        [dict get $placed_pins $port] against [dict get $release_pins $port]"
}
puts "floorplan: [dict size $placed_pins] signal pins as in $pin_def"
