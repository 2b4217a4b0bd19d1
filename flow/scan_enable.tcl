# SCAN ENABLE TREE
# The tree is planned inside a namespace, so that no variable of the placement script is overwritten.
namespace eval scan_enable {
    variable buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    variable max_fanout 8           ;# the cells' Liberty limit
    variable target_slew 0.42       ;# ns at the slow corner, planned on placement estimates
    variable repeater_spacing 900.0 ;# um, below the wire length whose own delay alone reaches the target
    variable macro_cut_span 1500.0  ;# um, largest set that is split along macros
    variable wire_slew_factor 2.2   ;# ln 9, from the Elmore delay of a wire to its transition
}

# LIBERTY TABLES
# The output transition of each buffer is read from the slow corner's Liberty, rise and fall, against input slew
# and load.
proc scan_enable::numbers {text} {
    regexp -all -inline -- {-?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text
}

proc scan_enable::read_tables {files} {
    variable buffer_cells
    set tables [dict create]
    set cell_pattern {cell\s*\(\s*"?NAME"?\s*\)\s*\{}
    set table_pattern {EDGE_transition\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*values\s*\(([^;]*)\);}
    foreach file $files {
        set handle [open $file]
        set text [read $handle]
        close $handle
        foreach cell $buffer_cells {
            if {![regexp -indices [string map [list NAME $cell] $cell_pattern] $text found]} continue
            if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text] || ![regexp {time_unit\s*:\s*"1ns"} $text]} {
                error "scan_enable: $file is not in ns and pF"
            }
            set start [lindex $found 1]
            if {![regexp -indices -start $start {\n\s*cell\s*\(} $text next]} { set next [string length $text] }
            set body [string range $text $start [lindex $next 0]]
            if {![regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $body -> max_load]} {
                error "scan_enable: $cell has no max_capacitance in $file"
            }
            dict set tables $cell max_load $max_load
            foreach edge {rise fall} {
                if {![regexp [string map [list EDGE $edge] $table_pattern] $body -> slews loads values]} {
                    error "scan_enable: $cell has no ${edge}_transition table in $file"
                }
                set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { numbers $row }]
                dict set tables $cell $edge [list [numbers $slews] [numbers $loads] $rows]
            }
        }
    }
    foreach cell $buffer_cells {
        if {![dict exists $tables $cell]} { error "scan_enable: no Liberty table for $cell" }
    }
    return $tables
}

# Position of a value on a table axis: the lower index and the fraction towards the next one. Values below the
# axis are clamped, values above it are extrapolated.
proc scan_enable::axis_position {axis value} {
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last && $value > [lindex $axis [expr {$i + 1}]]} {incr i} {}
    set low [lindex $axis $i]
    set high [lindex $axis [expr {$i + 1}]]
    list $i [expr {max(0.0, ($value - $low) / ($high - $low))}]
}

proc scan_enable::transition {cell slew load} {
    variable tables
    set worst 0.0
    foreach edge {rise fall} {
        lassign [dict get $tables $cell $edge] slews loads rows
        lassign [axis_position $slews $slew] i fi
        lassign [axis_position $loads $load] j fj
        set fi [expr {min(1.0, $fi)}]
        set low [lindex $rows $i]
        set high [lindex $rows [expr {$i + 1}]]
        set k [expr {$j + 1}]
        set value [expr {(1 - $fi) * ((1 - $fj) * [lindex $low $j] + $fj * [lindex $low $k]) \
            + $fi * ((1 - $fj) * [lindex $high $j] + $fj * [lindex $high $k])}]
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

# Largest pin capacitance over the loaded libraries, in pF
proc scan_enable::pin_capacitance {master pin} {
    set found 0.0
    foreach lib_pin [get_lib_pins -quiet */$master/$pin] {
        set found [expr {max($found, [get_property $lib_pin capacitance])}]
    }
    if {$found <= 0.0} { error "scan_enable: no capacitance for $master/$pin" }
    return $found
}

# CLUSTERS
# Items are {id x y}. Cuts go across the longer side of the bounding box and leave whole groups of at most limit
# items on both sides. Once a set spans less than span, a macro with items on both of its sides is cut along
# first, because the wire between them would have to go round it. Larger sets are cut evenly, so that the upper
# levels keep compact groups.
proc scan_enable::macro_cut {items x_min y_min x_max y_max} {
    variable macros
    set best ""
    set best_score 0
    set half [expr {[llength $items] / 2.0}]
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x1 <= $x_min || $x0 >= $x_max || $y1 <= $y_min || $y0 >= $y_max} continue
        foreach {axis low high along from to} [list 2 $y0 $y1 1 $x0 $x1 1 $x0 $x1 2 $y0 $y1] {
            set before 0
            set after 0
            foreach item $items {
                set position [lindex $item $along]
                if {$position < $from || $position > $to} continue
                set across [lindex $item $axis]
                if {$across <= $low} { incr before } elseif {$across >= $high} { incr after }
            }
            if {!$before || !$after} continue
            foreach cut [list $low $high] {
                set left 0
                foreach item $items {
                    if {[lindex $item $axis] < $cut} { incr left }
                }
                set score [expr {abs($left - $half)}]
                if {$best eq "" || $score < $best_score} {
                    set best [list $axis $cut]
                    set best_score $score
                }
            }
        }
    }
    return $best
}

proc scan_enable::bisect {items limit span} {
    set count [llength $items]
    if {$count <= $limit} { return [list $items] }
    lassign [lindex $items 0] id x_min y_min
    set x_max $x_min
    set y_max $y_min
    foreach item $items {
        lassign $item id x y
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }

    set cut ""
    if {max($x_max - $x_min, $y_max - $y_min) <= $span} {
        set cut [macro_cut $items $x_min $y_min $x_max $y_max]
    }
    if {$cut ne ""} {
        lassign $cut axis position
        set low {}
        set high {}
        foreach item $items {
            if {[lindex $item $axis] < $position} { lappend low $item } else { lappend high $item }
        }
        return [concat [bisect $low $limit $span] [bisect $high $limit $span]]
    }

    set groups [expr {($count + $limit - 1) / $limit}]
    set left_groups [expr {$groups / 2}]
    set left [expr {($count * $left_groups + $groups / 2) / $groups}]
    set left [expr {max($count - $limit * ($groups - $left_groups), min($limit * $left_groups, $left))}]
    set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    concat [bisect [lrange $sorted 0 [expr {$left - 1}]] $limit $span] \
        [bisect [lrange $sorted $left end] $limit $span]
}

proc scan_enable::by_name {a b} {
    string compare [[$a getInst] getName]/[[$a getMTerm] getName] [[$b getInst] getName]/[[$b getMTerm] getName]
}

# Manhattan spanning tree over {x y} points, as the wire of a net
proc scan_enable::spanning_length {points} {
    set total 0.0
    lassign [lindex $points 0] x0 y0
    set outside [lrange $points 1 end]
    set distance [lmap point $outside { expr {abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0)} }]
    while {[llength $outside]} {
        set best 0
        for {set i 1} {$i < [llength $outside]} {incr i} {
            if {[lindex $distance $i] < [lindex $distance $best]} { set best $i }
        }
        set total [expr {$total + [lindex $distance $best]}]
        lassign [lindex $outside $best] x0 y0
        set outside [lreplace $outside $best $best]
        set distance [lreplace $distance $best $best]
        for {set i 0} {$i < [llength $outside]} {incr i} {
            set point [lindex $outside $i]
            set step [expr {abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0)}]
            if {$step < [lindex $distance $i]} { lset distance $i $step }
        }
    }
    return $total
}

# A point inside a macro or its halo goes to the nearest edge of that box, and every point stays in the core.
proc scan_enable::free_point {x y} {
    variable blocked
    variable core
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    lassign $core x0 y0 x1 y1
    list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]
}

# NODES
# A node is one buffer of the tree, with its point, the sinks and nodes it drives, and its cell once sized.
proc scan_enable::add_node {name x y sinks children} {
    variable node_count
    variable node_name
    variable node_x
    variable node_y
    variable node_sinks
    variable node_children
    lassign [free_point $x $y] x y
    set node $node_count
    set node_name($node) $name
    set node_x($node) $x
    set node_y($node) $y
    set node_sinks($node) $sinks
    set node_children($node) $children
    incr node_count
    return $node
}

# Groups of items become nodes at their centroids.
proc scan_enable::group_nodes {items level} {
    variable max_fanout
    variable cut_span
    set created {}
    foreach group [bisect $items $max_fanout $cut_span] {
        set x 0.0
        set y 0.0
        foreach item $group {
            set x [expr {$x + [lindex $item 1]}]
            set y [expr {$y + [lindex $item 2]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set members [lmap item $group { lindex $item 0 }]
        if {$level == 1} {
            lappend created [add_node scan_enable_level1_[llength $created] $x $y $members {}]
        } else {
            lappend created [add_node scan_enable_level${level}_[llength $created] $x $y {} $members]
        }
    }
    return $created
}

# SIZES
# A node takes the smallest buffer that meets the target at the slow corner. Its output transition, at an input
# slew equal to the target, is combined with the transition that the wire's Elmore delay to the farthest load
# gives. The result is the planned slew, or an empty string where no buffer meets it.
proc scan_enable::size_node {node} {
    variable buffer_cells
    variable target_slew
    variable wire_slew_factor
    variable tables
    variable input_cap
    variable wire_cap
    variable wire_res
    variable dbu
    variable node_x
    variable node_y
    variable node_sinks
    variable node_children
    variable node_cell
    variable sink_x
    variable sink_y
    variable sink_cap
    variable last_load
    variable last_far
    set x0 [expr {double($node_x($node)) / $dbu}]
    set y0 [expr {double($node_y($node)) / $dbu}]
    set points [list [list $x0 $y0]]
    set loads {}
    foreach child $node_children($node) {
        lappend points [list [expr {double($node_x($child)) / $dbu}] [expr {double($node_y($child)) / $dbu}]]
        lappend loads $input_cap($node_cell($child))
    }
    foreach sink $node_sinks($node) {
        lappend points [list [expr {double($sink_x($sink)) / $dbu}] [expr {double($sink_y($sink)) / $dbu}]]
        lappend loads $sink_cap($sink)
    }
    set pin_load 0.0
    set far 0.0
    set far_cap 0.0
    foreach point [lrange $points 1 end] cap $loads {
        set pin_load [expr {$pin_load + $cap}]
        set distance [expr {abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0)}]
        if {$distance > $far} {
            set far $distance
            set far_cap $cap
        }
    }
    set load [expr {$pin_load + $wire_cap * [spanning_length $points]}]
    set wire_delay [expr {$wire_res * $far * ($wire_cap * $far / 2 + $far_cap)}]
    set last_load $load
    set last_far $far
    foreach cell $buffer_cells {
        if {$load > [dict get $tables $cell max_load]} continue
        set slew [expr {hypot([transition $cell $target_slew $load], $wire_slew_factor * $wire_delay)}]
        if {$slew <= $target_slew} {
            set node_cell($node) $cell
            return $slew
        }
    }
    return ""
}

# Sizes a node whose loads are sized. Where no buffer meets the target, the farthest node load gets a repeater
# halfway to it, which is settled the same way. The result is the worst planned slew.
proc scan_enable::settle {node} {
    variable target_slew
    variable dbu
    variable repeaters
    variable node_x
    variable node_y
    variable node_name
    variable node_children
    variable last_load
    variable last_far
    set worst 0.0
    while {[set slew [size_node $node]] eq ""} {
        set far ""
        set far_distance 0
        foreach child $node_children($node) {
            set distance [expr {abs($node_x($child) - $node_x($node)) + abs($node_y($child) - $node_y($node))}]
            if {$distance > $far_distance} {
                set far $child
                set far_distance $distance
            }
        }
        if {$far eq "" || $far_distance < 2 * $dbu} {
            error [format "scan_enable: no buffer drives %s within %.2f ns (%.3f pF, farthest load %.0f um)" \
                $node_name($node) $target_slew $last_load $last_far]
        }
        set repeater [add_node scan_enable_repeater_$repeaters [expr {($node_x($node) + $node_x($far)) / 2.0}] \
            [expr {($node_y($node) + $node_y($far)) / 2.0}] {} [list $far]]
        incr repeaters
        set at [lsearch $node_children($node) $far]
        set node_children($node) [lreplace $node_children($node) $at $at $repeater]
        set worst [expr {max($worst, [settle $repeater])}]
    }
    expr {max($worst, $slew)}
}

# TREE
proc scan_enable::build {} {
    variable buffer_cells
    variable max_fanout
    variable repeater_spacing
    variable macro_cut_span
    variable macros
    variable blocked
    variable core
    variable cut_span
    variable dbu
    variable tables
    variable input_cap
    variable wire_cap
    variable wire_res
    variable repeaters
    variable node_count
    variable node_name
    variable node_x
    variable node_y
    variable node_sinks
    variable node_children
    variable node_cell
    variable sink_x
    variable sink_y
    variable sink_cap
    foreach name {node_name node_x node_y node_sinks node_children node_cell sink_x sink_y sink_cap} {
        array unset $name
    }
    set node_count 0
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # LOADS
    # The net is followed from the port through buffers and inverters, so that a tree left by an earlier run or by
    # repair comes out whole. Every load must see scan_en itself and not its complement.
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan_enable: no scan_en port or net" }
    set port_net [$port getNet]
    set kinds [dict create]
    set old_cells {}
    set old_nets {}
    set sinks {}
    set queue [list [list $port_net NULL 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net driver inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                if {$inst ne $driver} { error "scan_enable: [$net getName] is also driven by [$inst getName]" }
                continue
            }
            if {![$iterm isInputSignal]} continue
            set master [[$inst getMaster] getName]
            if {![dict exists $kinds $master]} {
                set cell [sta::find_liberty_cell $master]
                dict set kinds $master [expr {$cell in {"" NULL} ? "load" : [$cell is_buffer] ? "buffer" : \
                    [$cell is_inverter] ? "inverter" : "load"}]
            }
            set kind [dict get $kinds $master]
            if {$kind eq "load"} {
                lappend sinks [list $iterm $inverted]
                continue
            }
            lappend old_cells $inst
            set output ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} { set output $candidate }
            }
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            set next [$output getNet]
            if {[llength [$next getBTerms]]} { error "scan_enable: [$next getName] reaches a port" }
            lappend old_nets $next
            lappend queue [list $next $inst [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
        }
    }
    foreach sink $sinks {
        lassign $sink iterm inverted
        if {$inverted} {
            error "scan_enable: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
        }
    }
    if {![llength $sinks]} { error "scan_enable: scan_en drives no load" }

    # OLD TREE
    # An earlier tree is held against repair, so the hold is taken off before it is removed. Held loads, such as
    # spare registers, are released while they move to the new tree and held again afterwards.
    set held_loads {}
    foreach sink $sinks {
        set load [[lindex $sink 0] getInst]
        if {[$load isDoNotTouch]} {
            lappend held_loads $load
            $load setDoNotTouch 0
        }
    }
    foreach net [concat [list $port_net] $old_nets] { $net setDoNotTouch 0 }
    foreach inst $old_cells {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    foreach net $old_nets { odb::dbNet_destroy $net }

    # SITES
    set macros {}
    set blocked {}
    set halo [expr {round($::macro_halo * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set area [$block getCoreArea]
    set core [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]

    # SINKS
    # Sinks are taken in name order, so that the tree does not depend on the order of the net's pins.
    set sinks [lsort -index 0 -command scan_enable::by_name $sinks]
    set items {}
    set pin_caps [dict create]
    set index 0
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        if {![dict exists $pin_caps $key]} { dict set pin_caps $key [pin_capacitance {*}$key] }
        set sink_x($index) $x
        set sink_y($index) $y
        set sink_cap($index) [dict get $pin_caps $key]
        set sink_iterm($index) $iterm
        lappend items [list $index $x $y]
        incr index
    }

    # LEVELS
    # Each level groups the one below by location until the groups left fit on the root buffer at the port.
    set cut_span [expr {$macro_cut_span * $dbu}]
    set current [group_nodes $items 1]
    set leaf_count [llength $current]
    set level 1
    while {[llength $current] > $max_fanout} {
        incr level
        set current [group_nodes [lmap node $current { list $node $node_x($node) $node_y($node) }] $level]
    }
    set box [$port getBBox]
    set root [add_node scan_enable_root [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] {} $current]

    # REPEATERS
    # A branch longer than the spacing gets repeaters at equal steps along it, so that no wire is left for repair.
    set repeaters 0
    set spacing [expr {$repeater_spacing * $dbu}]
    for {set parent 0} {$parent <= $root} {incr parent} {
        set children {}
        foreach child $node_children($parent) {
            set dx [expr {$node_x($child) - $node_x($parent)}]
            set dy [expr {$node_y($child) - $node_y($parent)}]
            set steps [expr {int(ceil((abs($dx) + abs($dy)) / $spacing))}]
            set next $child
            for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
                set next [add_node scan_enable_repeater_$repeaters [expr {$node_x($parent) + $dx * $step / $steps}] \
                    [expr {$node_y($parent) + $dy * $step / $steps}] {} [list $next]]
                incr repeaters
            }
            lappend children $next
        }
        set node_children($parent) $children
    }

    # SIZES
    # Loads are sized before their drivers.
    set tables [read_tables $::corner_libs(slow)]
    foreach cell $buffer_cells { set input_cap($cell) [pin_capacitance $cell A] }
    set scene [sta::find_scene slow]
    set wire_cap [expr {[est::wire_signal_capacitance $scene] * 1e6}]
    set wire_res [expr {[est::wire_signal_resistance $scene] * 1e-9}]
    set order [list $root]
    for {set i 0} {$i < [llength $order]} {incr i} {
        lappend order {*}$node_children([lindex $order $i])
    }
    set worst_slew 0.0
    foreach node [lreverse $order] {
        set worst_slew [expr {max($worst_slew, [settle $node])}]
    }

    # INSTANCES
    # The buffers stand at their planned points, and the legalization that follows moves them into the rows.
    set order [list $root]
    set depth($root) 1
    for {set i 0} {$i < [llength $order]} {incr i} {
        set node [lindex $order $i]
        foreach child $node_children($node) {
            set depth($child) [expr {$depth($node) + 1}]
            set driver_of($child) $node
            lappend order $child
        }
    }
    set db [ord::get_db]
    set names {}
    set sizes [dict create]
    set levels 0
    set widest 0
    foreach node $order {
        set master [$db findMaster $node_cell($node)]
        set inst [odb::dbInst_create $block $master $node_name($node)]
        if {$inst eq "NULL"} { error "scan_enable: cannot create $node_name($node)" }
        $inst setLocation [expr {$node_x($node) - [$master getWidth] / 2}] \
            [expr {$node_y($node) - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set node_net($node) [odb::dbNet_create $block $node_name($node)_net]
        [$inst findITerm X] connect $node_net($node)
        [$inst findITerm A] connect [expr {$node == $root ? $port_net : $node_net($driver_of($node))}]
        foreach sink $node_sinks($node) {
            $sink_iterm($sink) connect $node_net($node)
        }
        lappend names $node_name($node)
        dict incr sizes $node_cell($node)
        if {[llength $node_sinks($node)]} { set levels [expr {max($levels, $depth($node))}] }
        set widest [expr {max($widest, [llength $node_sinks($node)] + [llength $node_children($node)])}]
    }
    foreach load $held_loads { $load setDoNotTouch 1 }
    global_connect

    # Repair in later stages must leave the tree as planned.
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets [concat [list [$port_net getName]] [lmap name $names { string cat $name _net }]]]

    set counts {}
    foreach cell $buffer_cells {
        if {[dict exists $sizes $cell]} { lappend counts "$cell [dict get $sizes $cell]" }
    }
    puts [format "scan_enable: %d levels, %d buffers (%s), %d repeaters, %d leaf clusters, largest fanout %d,\
planned worst slew %.3f ns, %d loads, %d old buffers and inverters removed" $levels [llength $names] \
        [join $counts ", "] $repeaters $leaf_count $widest $worst_slew [llength $sinks] [llength $old_cells]]
}

scan_enable::build
