source flow/settings.tcl

set corner $::env(CLOCK_CORNER)
set db_dir $::env(CLOCK_DB)

# DESIGN AT ONE CORNER
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $db_dir/$top.odb
set ::clock_tree_built 1
read_sdc $mode_sdc(func)
source $platform/setRC.tcl
read_spef $db_dir/$top.spef

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The derated extremes are those of the flow's timing reports. The table is taken without derates, so that its
# skew is that of the tree alone and not 5% of each latency more.
set derated {}
foreach clock {clk fab_clk} {
    with_output_to_variable text { report_clock_latency -clocks $clock -digits 3 }
    if {![regexp {rise -> rise.*?([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
        puts "clocks $corner $clock: FAIL, no latency reported"
        exit 1
    }
    dict set derated $clock [list $early $late]
}
unset_timing_derate

# CLOCK TREE
# Each clock is followed from its port through buffers, inverters and clock gates. Every other input on the way is
# a sink, kept with the cells passed, the routed length of the nets passed and the clock gates passed.
proc net_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    return [expr {double([$wire getLength]) / $::dbu}]
}

proc pin_position {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# A gate is held when its enable comes straight from a tie cell, that is a cell without inputs whose output
# function is 0. An enable that is constant only through other logic is not taken, so its sinks still fail.
proc held_gate {gate} {
    set enable [$gate findITerm GATE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} { return 0 }
    set driver [[$enable getNet] getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {INPUT INOUT}} { return 0 }
    }
    set port [lindex [get_lib_pins -quiet */[$master getName]/[[$driver getMTerm] getName]] 0]
    expr {$port ne "" && [$port function] eq "0"}
}

proc clock_tree {clock} {
    set sinks {}
    set cells {}
    set gates {}
    set port [$::block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { return [list $sinks $cells $gates] }
    set nets [list [list [$port getNet] 0 0.0 {} 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net levels wire path held
        set nets [lrange $nets 1 end]
        set wire [expr {$wire + [net_wire $net]}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set level [expr {$levels + 1}]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend cells [list $master $level [expr {[llength $path] ? "behind" : "ahead"}] [lindex $path end] \
                    [$inst getName]]
                set next [[$inst findITerm [expr {[string match *_inv_* $master] ? "Y" : "X"}]] getNet]
                if {$next ne "NULL"} { lappend nets [list $next $level $wire $path $held] }
            } elseif {[regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK"} {
                set output [$inst findITerm GCLK]
                set gate_held [held_gate $inst]
                lappend gates [list [$inst getName] $level $gate_held {*}[pin_position $output]]
                set next [$output getNet]
                if {$next ne "NULL"} {
                    lappend nets [list $next $level $wire [linsert $path end [$inst getName]] \
                        [expr {$held || $gate_held}]]
                }
            } else {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} { set ::leaf_cells([[$driver getInst] getName]) 1 }
                if {[[$inst getMaster] isBlock]} {
                    set group sram
                } elseif {$held} {
                    set group held
                } elseif {[llength $path]} {
                    set group gated
                } else {
                    set group free
                }
                lassign [$inst getLocation] x y
                lappend sinks [list [$inst getName]/$pin $group $levels $wire $path \
                    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] {*}[pin_position $iterm]]
            }
        }
    }
    return [list $sinks $cells $gates]
}

# GROUPS
# Each clock must reach at least one sink of every group named here.
set groups {sram gated held free}
set expected_groups(clk) {sram gated free}
set expected_groups(fab_clk) {free}

proc span {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    expr {$low == $high ? $low : "$low-$high"}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc unit_of {name} {
    set parts [split $name .]
    expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}
}

set table [open $db_dir/clocks_$corner.txt w]
set sink_table [open $db_dir/clock_sinks_$corner.tsv w]
puts $sink_table "clock\tgroup\tpin\tlatency\tlevels\twire\tgate\tx\ty"
puts $table "Clock latency at the $corner corner in mode func, without derates, on $db_dir/$top.odb with its SPEF."
puts $table ""
puts $table [format "%-8s %-6s %6s %7s %7s %7s %7s %7s %10s" clock group sinks levels "min ns" "mean ns" "max ns" \
    "skew ns" "wire um"]
set failed 0
foreach clock {clk fab_clk} {
    lassign [clock_tree $clock] sinks cells gates
    set tree_cells($clock) $cells
    set tree_gates($clock) $gates
    foreach group $groups {
        set latencies($group) {}
        set levels($group) {}
        set wires($group) {}
    }
    set members($clock) {}
    set gate_sinks {}
    foreach sink $sinks {
        lassign $sink name group level wire path x y pin_x pin_y
        set gate [lindex $path end]
        foreach passed $path { dict incr gate_sinks $passed }
        set latency [get_property [get_pins $name] arrival_max_rise]
        set arrived [expr {[string is double -strict $latency] && abs($latency) <= 1e6}]
        if {$group eq "held"} {
            if {$arrived} {
                puts "clocks $corner $clock: FAIL, $name is behind a held clock gate but has a clock arrival"
                set failed 1
                continue
            }
            set latency ""
        } elseif {!$arrived} {
            puts "clocks $corner $clock: FAIL, $name has no clock arrival"
            set failed 1
            continue
        }
        lappend levels($group) $level
        lappend wires($group) $wire
        if {$group eq "held"} {
            puts $sink_table [format "%s\t%s\t%s\t\t%d\t%.1f\t%s\t%.1f\t%.1f" $clock $group $name $level $wire \
                $gate $x $y]
        } else {
            lappend latencies($group) $latency
            puts $sink_table [format "%s\t%s\t%s\t%.4f\t%d\t%.1f\t%s\t%.1f\t%.1f" $clock $group $name $latency \
                $level $wire $gate $x $y]
        }
        set key [expr {$group in {gated held} ? $gate : [unit_of [lindex [split $name /] 0]]}]
        dict lappend members($clock) [list $group $key] [list $level $latency $pin_x $pin_y]
    }

    foreach gate $gates {
        if {![dict exists $gate_sinks [lindex $gate 0]]} {
            puts "clocks $corner $clock: FAIL, clock gate [lindex $gate 0] reaches no sink"
            set failed 1
        }
    }

    set all {}
    set parts {}
    foreach group $groups {
        set count [llength $levels($group)]
        if {!$count} {
            if {$group in $expected_groups($clock)} {
                puts "clocks $corner $clock: FAIL, no $group sinks"
                set failed 1
            }
            continue
        }
        if {$group eq "held"} {
            puts $table [format "%-8s %-6s %6d %7s" $clock $group $count [span $levels($group)]]
            continue
        }
        set low [tcl::mathfunc::min {*}$latencies($group)]
        set high [tcl::mathfunc::max {*}$latencies($group)]
        puts $table [format "%-8s %-6s %6d %7s %7.3f %7.3f %7.3f %7.3f %10.0f" $clock $group $count \
            [span $levels($group)] $low [mean $latencies($group)] $high [expr {$high - $low}] [mean $wires($group)]]
        lappend parts [format "%s %d at %.3f to %.3f" $group $count $low $high]
        lappend all {*}$latencies($group)
    }
    if {![llength $all]} {
        puts "clocks $corner $clock: FAIL, no sinks"
        set failed 1
        continue
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts $table [format "%-8s %-6s %6d %7s %7.3f %7s %7.3f %7.3f" $clock all [llength $all] "" $low "" $high \
        [expr {$high - $low}]]
    lassign [dict get $derated $clock] early late
    puts [format "clocks %s %s: %d sinks, latency %.3f to %.3f ns, skew %.3f ns (%s), derated %.3f to %.3f ns" \
        $corner $clock [llength $all] $low $high [expr {$high - $low}] [join $parts ", "] $early $late]
}

puts $table ""
puts $table "Levels count the buffers, inverters and clock gates from the port to the sink. Wire is the mean over"
puts $table "the sinks of the routed length of the clock nets on the way. Held sinks sit behind a clock gate whose"
puts $table "enable is driven by a tie cell with a constant 0, so they have no arrival in func. They are counted only,"
puts $table "and are left out of the all row. With derates, as the timing reports give it, the latency runs"
foreach clock {clk fab_clk} {
    lassign [dict get $derated $clock] early late
    lappend spans "$clock from $early to $late ns"
}
puts $table "[join $spans {, and }] (early minimum to late maximum)."
close $sink_table

# TREE CELLS
proc count {counts key} {
    expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

foreach clock {clk fab_clk} {
    set counts {}
    set depth 0
    foreach cell $tree_cells($clock) {
        lassign $cell master level place
        set kind [expr {[string match *_inv_* $master] ? "inverter" : "buffer"}]
        dict incr counts $master,$place
        dict incr counts $kind,$place
        dict incr counts $level,$kind
        set depth [expr {max($depth, $level)}]
    }
    foreach gate $tree_gates($clock) {
        dict incr counts [lindex $gate 1],gate
        dict incr counts gate,[expr {[lindex $gate 2] ? "held" : "live"}]
        set depth [expr {max($depth, [lindex $gate 1])}]
    }
    set tree_counts($clock) $counts
    set tree_depth($clock) $depth
    lappend tree_lines [format "clocks %s %s tree: %d buffers and %d inverters, %d ahead of the gates and %d behind,\
        %d clock gates (%d held), %d levels" $corner $clock \
        [expr {[count $counts buffer,ahead] + [count $counts buffer,behind]}] \
        [expr {[count $counts inverter,ahead] + [count $counts inverter,behind]}] \
        [expr {[count $counts buffer,ahead] + [count $counts inverter,ahead]}] \
        [expr {[count $counts buffer,behind] + [count $counts inverter,behind]}] \
        [llength $tree_gates($clock)] [count $counts gate,held] $depth]
}

puts $table ""
puts $table "Clock tree buffers and inverters by cell and by place."
puts $table ""
puts $table [format "%-8s %-16s %7s %7s %7s" clock cell ahead behind total]
foreach clock {clk fab_clk} {
    set counts $tree_counts($clock)
    set masters [lsort -dictionary [lsort -unique [lmap cell $tree_cells($clock) { lindex $cell 0 }]]]
    foreach master [concat $masters buffer inverter] {
        set ahead [count $counts $master,ahead]
        set behind [count $counts $master,behind]
        set label [expr {$master in {buffer inverter} ? "${master}s" : $master}]
        puts $table [format "%-8s %-16s %7d %7d %7d" $clock $label $ahead $behind [expr {$ahead + $behind}]]
    }
}

puts $table ""
puts $table "Clock tree cells by level from the port."
puts $table ""
puts $table [format "%-8s %6s %8s %10s %6s" clock level buffers inverters gates]
foreach clock {clk fab_clk} {
    for {set level 1} {$level <= $tree_depth($clock)} {incr level} {
        puts $table [format "%-8s %6d %8d %10d %6d" $clock $level [count $tree_counts($clock) $level,buffer] \
            [count $tree_counts($clock) $level,inverter] [count $tree_counts($clock) $level,gate]]
    }
}
puts $table ""
puts $table "Ahead counts the cells on the way from the port to the clock gates and the ungated sinks, and behind those"
puts $table "after a clock gate. The level of a cell counts it and the buffers, inverters and clock gates before it."
close $table

# SINK GROUPS
set group_table [open $db_dir/clocks_groups_$corner.txt w]
set width 5
foreach clock {clk fab_clk} {
    foreach key [dict keys $members($clock)] {
        set width [expr {max($width, [string length [string map {\\ ""} [lindex $key 1]]])}]
    }
}
puts $group_table "Clock groups at the $corner corner in mode func, without derates, on $db_dir/$top.odb with its SPEF."
puts $group_table ""
puts $group_table [format "%-8s %-6s %-*s %6s %7s %7s %7s %7s %7s %9s %9s %9s" clock kind $width group sinks levels \
    "min ns" "mean ns" "max ns" "skew ns" "gate x" "gate y" "dist um"]
foreach clock {clk fab_clk} {
    set gate_positions {}
    foreach gate $tree_gates($clock) {
        dict set gate_positions [lindex $gate 0] [lrange $gate 3 4]
    }
    set keys {}
    foreach kind $groups {
        lappend keys {*}[lsort -dictionary -index 1 [lsearch -all -inline -index 0 [dict keys $members($clock)] $kind]]
    }
    set kinds {}
    set worst_skew {}
    set worst_distance {}
    foreach key $keys {
        lassign $key kind name
        dict incr kinds $kind
        set sinks [dict get $members($clock) $key]
        set shown [string map {\\ ""} $name]
        set level_span [span [lmap sink $sinks { lindex $sink 0 }]]
        set centre_x [mean [lmap sink $sinks { lindex $sink 2 }]]
        set centre_y [mean [lmap sink $sinks { lindex $sink 3 }]]
        if {$kind eq "held"} {
            set latency [format "%7s %7s %7s %7s" "" "" "" ""]
        } else {
            set values [lmap sink $sinks { lindex $sink 1 }]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set skew [expr {$high - $low}]
            set latency [format "%7.3f %7.3f %7.3f %7.3f" $low [mean $values] $high $skew]
            if {![llength $worst_skew] || $skew > [lindex $worst_skew 0]} { set worst_skew [list $skew $shown] }
        }
        if {$kind in {gated held}} {
            lassign [dict get $gate_positions $name] gate_x gate_y
            set distance [expr {abs($gate_x - $centre_x) + abs($gate_y - $centre_y)}]
            set place [format "%9.1f %9.1f %9.1f" $gate_x $gate_y $distance]
            if {![llength $worst_distance] || $distance > [lindex $worst_distance 0]} {
                set worst_distance [list $distance $shown]
            }
        } else {
            set place ""
        }
        puts $group_table [string trimright [format "%-8s %-6s %-*s %6d %7s %s %s" $clock $kind $width $shown \
            [llength $sinks] $level_span $latency $place]]
    }

    set counted [lmap kind $groups {
        if {![dict exists $kinds $kind]} continue
        format "%d %s" [dict get $kinds $kind] $kind
    }]
    set line "clocks $corner $clock groups: [llength $keys] ([join $counted {, }])"
    if {[llength $worst_skew]} { append line [format ", worst skew %.3f ns in %s" {*}$worst_skew] }
    if {[llength $worst_distance]} { append line [format ", worst gate distance %.1f um at %s" {*}$worst_distance] }
    lappend group_lines $line
}
puts $group_table ""
puts $group_table "A group is the sinks behind one clock gate, or the ungated registers (free) or SRAMs"
puts $group_table "(sram) of one unit, the first part of the instance name. The sinks of a held gate have no latency"
puts $group_table "in func. Gate x and y are those of the gate's GCLK pin, and dist is the Manhattan distance from"
puts $group_table "there to the mean position of the sinks' clock pins. The summary takes the worst skew over the"
puts $group_table "groups with a latency, and the worst distance over every gate, held gates included."
close $group_table

# TREES BEHIND THE GATES
# Each gate's own tree: its buffers and inverters, those of them that drive registers (leaves), and its depth below
# the gate. The least count is that of a buffer tree with the fanout limit at every level, the gate included.
proc least_cells {sinks limit} {
    set cells 0
    while {$sinks > $limit} {
        set sinks [expr {($sinks + $limit - 1) / $limit}]
        incr cells $sinks
    }
    return $cells
}

set gate_table [open $db_dir/clock_gates_$corner.txt w]
puts $gate_table "Trees behind the clock gates at the $corner corner, on $db_dir/$top.odb."
puts $gate_table ""
puts $gate_table [format "%-8s %-*s %6s %6s %6s %9s %6s %6s" clock $width gate sinks cells leaves inverters levels least]
foreach clock {clk fab_clk} {
    set gate_cells {}
    foreach cell $tree_cells($clock) {
        lassign $cell master level place gate name
        if {$place ne "behind"} continue
        dict lappend gate_cells $gate [list $master $level [info exists leaf_cells($name)]]
    }
    set totals [dict create sinks 0 cells 0 leaves 0 inverters 0 least 0]
    foreach gate [lsort -dictionary -index 0 $tree_gates($clock)] {
        lassign $gate name gate_level held
        set key [list [expr {$held ? "held" : "gated"}] $name]
        set sinks [expr {[dict exists $members($clock) $key] ? [llength [dict get $members($clock) $key]] : 0}]
        set cells [expr {[dict exists $gate_cells $name] ? [dict get $gate_cells $name] : {}}]
        set leaves [llength [lsearch -all -index 2 $cells 1]]
        set inverters [llength [lsearch -all -glob -index 0 $cells *_inv_*]]
        set depth [expr {[llength $cells] ? [tcl::mathfunc::max {*}[lmap c $cells {lindex $c 1}]] - $gate_level : 0}]
        set least [least_cells $sinks $cluster_size]
        puts $gate_table [format "%-8s %-*s %6d %6d %6d %9d %6d %6d" $clock $width [string map {\\ ""} $name] $sinks \
            [llength $cells] $leaves $inverters $depth $least]
        foreach {field value} [list sinks $sinks cells [llength $cells] leaves $leaves inverters $inverters \
            least $least] {
            dict incr totals $field $value
        }
    }
    puts $gate_table [format "%-8s %-*s %6d %6d %6d %9d %6s %6d" $clock $width all [dict get $totals sinks] \
        [dict get $totals cells] [dict get $totals leaves] [dict get $totals inverters] "" [dict get $totals least]]
    lappend gate_lines [format "clocks %s %s behind the gates: %d cells (%d leaves, %d inverters) for %d sinks of\
        %d gates, against %d for buffer trees at the fanout limit" $corner $clock [dict get $totals cells] \
        [dict get $totals leaves] [dict get $totals inverters] [dict get $totals sinks] [llength $tree_gates($clock)] \
        [dict get $totals least]]
}
puts $gate_table ""
puts $gate_table "Cells are the buffers and inverters between a gate and its registers, leaves those that drive a register,"
puts $gate_table "and levels the depth of the tree below the gate. Least is the count of a buffer tree whose every cell,"
puts $gate_table "and the gate, drives the fanout limit of $cluster_size pins."
close $gate_table

foreach line [concat $group_lines $tree_lines $gate_lines] { puts $line }
if {$failed} { exit 1 }
