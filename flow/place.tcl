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

# UNIT REGIONS
# A plan gives units a region for global placement, and every cell of the unit must stay inside it. The placer
# closes a region to all other cells, so the units without one keep the rest of the core, and the boxes are sized
# for their unit at about 60% with a channel between neighbours. Every box follows from the macros and the core
# edges. Release 2.1 is placed without regions, which gave less wire and power than every plan tried.
proc macro_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "place: no macro $name" }
    return [$inst getBBox]
}
proc microns {value} {
    expr {round($value * [[ord::get_db_block] getDefUnits])}
}
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set halo [microns $macro_halo]
set channel [microns $region_channel]
foreach m {0 1 2 3} {
    set calibration($m) [macro_box u_calib.gen_macro\[$m\].u_sram.u_macro]
}
set calibration_east [$calibration(1) xMax]
set projection [macro_box u_projection.gen_macro\[2\].u_sram.u_macro]
set projection_west [$projection xMin]
set projection_east [$projection xMax]
set projection_bottom [$projection yMin]
set projection_top [macro_box u_projection.gen_macro\[0\].u_sram.u_macro]
set average [macro_box u_average.gen_macro\[1\].u_sram.u_macro]
set average_west [$average xMin]
set average_top [$average yMax]

set unit_patterns {}   ;# a plan may split a unit, by the instance name prefixes that it lists
if {$unit_regions ne "none"} {
    source flow/regions/$unit_regions.tcl
}

# UNITS OF THE CELLS
# A named cell belongs to the unit of its name. Every other cell takes, pass by pass, the unit that most of the
# cells it drives have, and then the one that most of its drivers have, as in the unit picture.
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lappend names $name
    set loads($name) {}
    set drivers($name) {}
    foreach pattern $unit_patterns {
        if {[regexp $pattern $name unit]} {
            set unit_of($name) [string map {"\\" ""} $unit]
            break
        }
    }
    if {[info exists unit_of($name)]} continue
    if {[regexp {^(gen_lane\\?\[\d+\\?\]|[A-Za-z_]\w*)(?:\\?\[\d+\\?\])?\.} $name -> unit]} {
        set unit_of($name) [string map {"\\" ""} $unit]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set sources {}
    set sinks {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![info exists loads($name)]} continue
        if {[$iterm isOutputSignal]} { lappend sources $name } elseif {[$iterm isInputSignal]} { lappend sinks $name }
    }
    foreach source $sources { lappend loads($source) {*}$sinks }
    foreach sink $sinks { lappend drivers($sink) {*}$sources }
}
proc spread {neighbours_name} {
    upvar unit_of unit_of names names $neighbours_name neighbours
    while 1 {
        set found {}
        foreach name $names {
            if {[info exists unit_of($name)]} continue
            set votes [dict create]
            foreach other $neighbours($name) {
                if {[info exists unit_of($other)]} { dict incr votes $unit_of($other) }
            }
            if {[dict size $votes]} {
                lappend found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing \
                    [lsort -stride 2 -index 0 [dict get $votes]]] 0]
            }
        }
        if {![llength $found]} return
        array set unit_of $found
    }
}
spread loads
spread drivers

set region_names [lsort [array names region_boxes]]
foreach name $region_names {
    set region($name) [odb::dbRegion_create $block $name]
    foreach box $region_boxes($name) {
        odb::dbBox_create $region($name) {*}$box
    }
    foreach unit $region_units($name) {
        set region_of($unit) $name
    }
}
set members [dict create]
foreach name $names {
    if {![info exists unit_of($name)] || ![info exists region_of($unit_of($name))]} continue
    set name_of_region $region_of($unit_of($name))
    $region($name_of_region) addInst [$block findInst $name]
    dict incr members $name_of_region
}
foreach name $region_names {
    if {![dict exists $members $name]} { error "place: region $name has no cells" }
    puts [format "region: %-10s %6d cells" $name [dict get $members $name]]
}

# SPARE CELL GROUPS
# Spare cells drive nothing, so they are held from the start, or timing-driven placement takes their buffers and
# inverters out.
set spare_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^gen_spare\\?\[(\d+)\\?\]\.} [$inst getName] -> group]} {
        dict lappend spare_groups $group $inst
        $inst setDoNotTouch 1
    }
}

# CHANNEL MOUTHS
# The read data of the upper two projection macros leaves their pin channels at the east end and turns south round
# the corner of the lowest macro to the post pass, past the spike table. A strip along the stack's east side, from
# the upper channel down past that corner, and a box under the corner are kept partly free of cells, so that the
# wires have room.
set stack_east [expr {$projection_east / double($dbu)}]
set stack_bottom [expr {$projection_bottom / double($dbu)}]
set mouth_top [expr {[$projection_top yMin] / double($dbu)}]
set mouth_boxes [list \
    [list [expr {$stack_east + $macro_halo}] [expr {$stack_bottom - $macro_halo - $mouth_depth}] \
        [expr {$stack_east + $macro_halo + $mouth_depth}] $mouth_top] \
    [list [expr {$stack_east - $mouth_depth}] [expr {$stack_bottom - $macro_halo - $mouth_depth}] \
        [expr {$stack_east + $macro_halo}] [expr {$stack_bottom - $macro_halo}]]]
if {$mouth_step eq "placement"} {
    foreach box $mouth_boxes { create_blockage -region $box -max_density $mouth_density }
}

# GLOBAL PLACEMENT
set placement_options [list -density $place_density -random_seed $place_seed]
if {$timing_driven} { lappend placement_options -timing_driven }
if {$routability_driven} { lappend placement_options -routability_driven }
if {$region_release_overflow > 0} {
    # Two steps: the regions shape the placement until its density overflow falls to the release share, and the
    # placer goes on from there without them, so that cells may cross the boxes' edges where that shortens their
    # nets. Without regions the same two steps measure what the second start costs by itself.
    global_placement {*}$placement_options -overflow $region_release_overflow
    foreach name $region_names {
        odb::dbRegion_destroy $region($name)
    }
    global_placement {*}$placement_options -incremental
} else {
    global_placement {*}$placement_options
    # The regions end with global placement, so that repair buffers, legalization and the clock tree may use any
    # row.
    foreach name $region_names {
        odb::dbRegion_destroy $region($name)
    }
}
if {$mouth_step eq "incremental"} {
    foreach box $mouth_boxes { create_blockage -region $box -max_density $mouth_density }
    global_placement {*}$placement_options -incremental
} elseif {$mouth_step eq "legalize"} {
    foreach box $mouth_boxes { create_blockage -region $box }
}
if {$mouth_step ne "none"} {
    foreach box $mouth_boxes {
        puts [format "place: channel mouth from %.1f %.1f to %.1f %.1f um kept free (%s)" {*}$box $mouth_step]
    }
}

# CLOCK GATES
# Each gate goes to the middle of the registers it clocks, so that its own tree stays inside the group and the
# free-running clock ends at the gate. It moves before the scan enable tree is planned, which reaches it too. A
# group whose middle lies far from every one of its registers, or inside a macro's halo, lies in two clusters (one
# on each side of a macro, say), and one gate between them would hang both on a long gated net. Such a group is
# split in two by nearest centre, and the second cluster gets a copy of the gate, with the same enable, test enable
# and clock, at its own middle.
proc middle {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {point points} {
    set best ""
    foreach other $points {
        set d [distance $point $other]
        if {$best eq "" || $d < $best} { set best $d }
    }
    return $best
}

set gate_blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend gate_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc blocked {point} {
    foreach box $::gate_blocked {
        lassign $box x0 y0 x1 y1
        if {[lindex $point 0] > $x0 && [lindex $point 0] < $x1 && [lindex $point 1] > $y0 && [lindex $point 1] < $y1} {
            return 1
        }
    }
    return 0
}

set gate_reach [microns $gate_split_reach]
set moved_gates 0
set split_gates 0
set placed_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found sink_x sink_y
        if {!$found} continue
        lappend sinks [list $sink_x $sink_y $iterm]
    }
    if {![llength $sinks]} continue
    set centre [middle $sinks]
    set clusters [list $sinks]
    if {[llength $sinks] >= 2 * $cluster_size && ([nearest $centre $sinks] > $gate_reach || [blocked $centre])} {
        # Two centres, from the sink farthest from the middle and the sink farthest from that one
        set first [lindex [lsort -real -decreasing -index 0 [lmap s $sinks {list [distance $s $centre] $s}]] 0 1]
        set second [lindex [lsort -real -decreasing -index 0 [lmap s $sinks {list [distance $s $first] $s}]] 0 1]
        set centres [list $first $second]
        for {set pass 0} {$pass < 20} {incr pass} {
            set parts [list {} {}]
            foreach sink $sinks {
                set side [expr {[distance $sink [lindex $centres 0]] <= [distance $sink [lindex $centres 1]] ? 0 : 1}]
                lset parts $side [linsert [lindex $parts $side] end $sink]
            }
            if {![llength [lindex $parts 0]] || ![llength [lindex $parts 1]]} break
            set centres [list [middle [lindex $parts 0]] [middle [lindex $parts 1]]]
        }
        if {[llength [lindex $parts 0]] >= $cluster_size && [llength [lindex $parts 1]] >= $cluster_size} {
            set clusters [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $parts]
        }
    }
    lassign [middle [lindex $clusters 0]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    lappend placed_gates $inst
    incr moved_gates
    if {[llength $clusters] == 1} continue

    set name [$inst getName]
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_cluster]
    foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]_cluster"]
    [$copy findITerm GCLK] connect $copy_net
    foreach sink [lindex $clusters 1] {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
    }
    lassign [middle [lindex $clusters 1]] x y
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    lappend placed_gates $copy
    incr split_gates
    puts [format "place: %s split, %d registers at %.1f %.1f um and %d at %.1f %.1f um" $name \
        [llength [lindex $clusters 0]] {*}[lmap v [middle [lindex $clusters 0]] {expr {$v / $dbu}}] \
        [llength [lindex $clusters 1]] {*}[lmap v [middle [lindex $clusters 1]] {expr {$v / $dbu}}]]
}
puts "place: $moved_gates clock gates moved to the middle of their registers, $split_gates of them split in two"

# SPARE CELLS
# The groups go on a grid over the core, each at the nearest point outside the macros and their halos.
# Legalization then spreads each group around its point.
set spare_count [dict size $spare_groups]
set spare_rows [expr {int(round(sqrt($spare_count / $die_aspect)))}]
set spare_columns [expr {($spare_count + $spare_rows - 1) / $spare_rows}]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach group [lsort -integer [dict keys $spare_groups]] {
    set column [expr {$group % $spare_columns}]
    set row [expr {$group / $spare_columns}]
    set x [expr {$core_left + ($column + 0.5) * ($core_right - $core_left) / $spare_columns}]
    set y [expr {$core_bottom + ($row + 0.5) * ($core_top - $core_bottom) / $spare_rows}]
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] \
            [list 0 [expr {$y1 - $y}]]]
        set move [lindex [lsort -real -index 0 [lmap m $moves {list [expr {abs([lindex $m 0]) + abs([lindex $m 1])}] $m}]] 0 1]
        set x [expr {min(max($x + [lindex $move 0], $core_left), $core_right)}]
        set y [expr {min(max($y + [lindex $move 1], $core_bottom), $core_top)}]
    }
    foreach inst [dict get $spare_groups $group] {
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    puts [format "spare: group %2d at %8.1f %8.1f um, %d cells" $group [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [llength [dict get $spare_groups $group]]]
}
if {!$spare_count} { error "place: no spare cells" }

# The gates are legalized where they were put and then held there, since repair and the wire length improvement
# would otherwise pull each gate towards its enable's driver and the clock pin.
detailed_placement
foreach inst $placed_gates {
    $inst setPlacementStatus FIRM
}
puts "place: [llength $placed_gates] clock gates legalized and held"

# SCAN CHAINS
# The stitch rewires the spare registers too, so their hold is lifted for it.
dict for {group insts} $spare_groups {
    foreach inst $insts { $inst setDoNotTouch 0 }
}
source flow/stitch.tcl
dict for {group insts} $spare_groups {
    foreach inst $insts { $inst setDoNotTouch 1 }
}

# SCAN ENABLE
source flow/scan_enable.tcl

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
# Density counts every standard cell over the rows of a region's boxes, members or not.
proc overlap {a0 a1 b0 b1} {
    expr {max(0, min($a1, $b1) - max($a0, $b0))}
}

set density_report [open $report_dir/density.txt w]
foreach name $region_names {
    set free 0.0
    set used 0.0
    foreach box $region_boxes($name) {
        lassign $box x0 y0 x1 y1
        foreach row [$block getRows] {
            set r [$row getBBox]
            set free [expr {$free + double([overlap [$r xMin] [$r xMax] $x0 $x1]) * [overlap [$r yMin] [$r yMax] $y0 $y1]}]
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set b [$inst getBBox]
            set used [expr {$used + double([overlap [$b xMin] [$b xMax] $x0 $x1]) * [overlap [$b yMin] [$b yMax] $y0 $y1]}]
        }
    }
    set outline [lmap value [lindex $region_boxes($name) 0] {expr {double($value) / $dbu}}]
    set line [format "%-10s %8.1f %8.1f %8.1f %8.1f um%s  cells %9.0f um2  rows %9.0f um2  density %5.1f%%" $name \
        {*}$outline [expr {[llength $region_boxes($name)] > 1 ? " +" : "  "}] [expr {$used / $dbu / $dbu}] \
        [expr {$free / $dbu / $dbu}] [expr {$free > 0 ? 100 * $used / $free : 0}]]
    puts "density: $line"
    puts $density_report $line
}
close $density_report

# TIMING
source flow/report_timing.tcl

# EGRESS
report_checks -path_delay max -corner slow -to [get_ports {spec_* rec_*}] -group_path_count 5 -digits 3 \
    > $report_dir/setup_egress_slow.txt
puts [format "egress: worst output slack %.3f ns at the slow corner" \
    [get_property [lindex [find_timing_paths -path_delay max -to [get_ports {spec_* rec_*}]] 0] slack]]

# CONGESTION
# The router writes its report only when some edge is over capacity, so an old one goes first.
set congestion_report $report_dir/congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report
set overflow_edges 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set overflow_edges [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "congestion: $overflow_edges gcell edges over capacity at placement"
