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

# CLOCK SINKS
# Each clock is followed from its port through buffers, inverters and clock gates. Every other input on the way is
# a sink, kept with the cells passed, the routed length of the nets passed and the last clock gate.
proc net_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    return [expr {double([$wire getLength]) / $::dbu}]
}

proc clock_sinks {clock} {
    set port [$::block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { return {} }
    set sinks {}
    set nets [list [list [$port getNet] 0 0.0 {}]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net levels wire gate
        set nets [lrange $nets 1 end]
        set wire [expr {$wire + [net_wire $net]}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set next [[$inst findITerm [expr {[string match *_inv_* $master] ? "Y" : "X"}]] getNet]
                lappend nets [list $next [expr {$levels + 1}] $wire $gate]
            } elseif {[regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK"} {
                lappend nets [list [[$inst findITerm GCLK] getNet] [expr {$levels + 1}] $wire [$inst getName]]
            } else {
                if {[[$inst getMaster] isBlock]} {
                    set group sram
                } elseif {$gate ne ""} {
                    set group gated
                } else {
                    set group free
                }
                lassign [$inst getLocation] x y
                lappend sinks [list [$inst getName]/$pin $group $levels $wire $gate \
                    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
            }
        }
    }
    return $sinks
}

# GROUPS
# Each clock must reach at least one sink of every group named here.
set expected_groups(clk) {sram gated free}
set expected_groups(fab_clk) {free}

proc span {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    expr {$low == $high ? $low : "$low-$high"}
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
    foreach group {sram gated free} {
        set latencies($group) {}
        set levels($group) {}
        set wires($group) {}
    }
    foreach sink [clock_sinks $clock] {
        lassign $sink name group level wire gate x y
        set latency [get_property [get_pins $name] arrival_max_rise]
        if {![string is double -strict $latency] || abs($latency) > 1e6} {
            puts "clocks $corner $clock: FAIL, $name has no clock arrival"
            set failed 1
            continue
        }
        lappend latencies($group) $latency
        lappend levels($group) $level
        lappend wires($group) $wire
        puts $sink_table [format "%s\t%s\t%s\t%.4f\t%d\t%.1f\t%s\t%.1f\t%.1f" $clock $group $name $latency $level \
            $wire $gate $x $y]
    }

    set all {}
    set parts {}
    foreach group {sram gated free} {
        set count [llength $latencies($group)]
        if {!$count} {
            if {$group in $expected_groups($clock)} {
                puts "clocks $corner $clock: FAIL, no $group sinks"
                set failed 1
            }
            continue
        }
        set low [tcl::mathfunc::min {*}$latencies($group)]
        set high [tcl::mathfunc::max {*}$latencies($group)]
        set mean [expr {[tcl::mathop::+ {*}$latencies($group)] / $count}]
        set wire [expr {[tcl::mathop::+ {*}$wires($group)] / $count}]
        puts $table [format "%-8s %-6s %6d %7s %7.3f %7.3f %7.3f %7.3f %10.0f" $clock $group $count \
            [span $levels($group)] $low $mean $high [expr {$high - $low}] $wire]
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
puts $table "Levels count the buffers, inverters and clock gates from the port to the sink. Wire is the mean over the"
puts $table "sinks of the routed length of the clock nets on the way. With derates, as the timing reports give it, the"
foreach clock {clk fab_clk} {
    lassign [dict get $derated $clock] early late
    lappend spans "$clock from $early to $late ns"
}
puts $table "latency runs [join $spans {, and }] (early minimum to late maximum)."
close $table
close $sink_table

if {$failed} { exit 1 }
