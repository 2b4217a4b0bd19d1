source flow/settings.tcl

set db_dir $::env(SCAN_ENABLE_DB)

# DESIGN IN SHIFT MODE
read_libraries
read_db $db_dir/$top.odb
set ::clock_tree_built 1
read_sdc $mode_sdc(shift)
source $platform/setRC.tcl
read_spef $db_dir/$top.spef

set block [ord::get_db_block]

# BUFFER TREE
# The tree is followed from the port through buffers and inverters. Every other input it reaches is a sink.
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "scan_en: FAIL, no port or net"
    exit 1
}
set pins [list scan_en]
set sinks(flop) 0
set sinks(gate) 0
set others {}
set depth 0
set buffers 0
set nets [list [list [$port getNet] 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net levels
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        lappend pins [$inst getName]/$pin
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            incr buffers
            set output [$inst findITerm [expr {[string match *_inv_* $master] ? "Y" : "X"}]]
            lappend pins [$inst getName]/[[$output getMTerm] getName]
            lappend nets [list [$output getNet] [expr {$levels + 1}]]
        } elseif {$pin eq "SCE" && [regexp {^sg13g2_sdf} $master]} {
            incr sinks(flop)
            set depth [expr {max($depth, $levels)}]
        } elseif {$pin eq "SCE" && [regexp {^sg13g2_s?lgcp_} $master]} {
            incr sinks(gate)
            set depth [expr {max($depth, $levels)}]
        } else {
            lappend others [$inst getName]/$pin
        }
    }
}
if {!$sinks(flop)} {
    puts "scan_en: FAIL, the tree reaches no scan flop"
    exit 1
}
if {[llength $others]} {
    puts "scan_en: [llength $others] sinks other than scan enables, first [lindex $others 0]"
}

# PATHS AND SLEW
# Setup is timed at the slow corner and hold at the fast one, over every path from the port.
set setup [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max -scenes slow -sort_by_slack] 0]
set hold [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes fast -sort_by_slack] 0]
if {$setup eq "" || $hold eq ""} {
    puts "scan_en: FAIL, no timed path from the port"
    exit 1
}

set worst_slew 0.0
set worst_pin ""
foreach name $pins {
    set object [expr {$name eq "scan_en" ? [get_ports scan_en] : [get_pins $name]}]
    with_output_to_variable text { report_slews -scenes slow -digits 4 $object }
    foreach {match value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
        if {$value > $worst_slew} {
            set worst_slew $value
            set worst_pin [get_full_name $object]
        }
    }
}
if {$worst_pin eq ""} {
    puts "scan_en: FAIL, no slew reported on the tree"
    exit 1
}

puts [format "scan_en: %d levels, %d sinks (%d scan flops, %d clock gates, %d other), %d buffers and inverters,\
setup slack %.3f ns at %s (slow), hold slack %.3f ns at %s (fast), worst slew %.3f ns at %s (slow)" \
    $depth [expr {$sinks(flop) + $sinks(gate) + [llength $others]}] $sinks(flop) $sinks(gate) [llength $others] \
    $buffers [get_property $setup slack] [get_full_name [get_property $setup endpoint]] [get_property $hold slack] \
    [get_full_name [get_property $hold endpoint]] $worst_slew $worst_pin]
