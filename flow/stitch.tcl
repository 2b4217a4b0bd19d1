set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to, through clock gates, buffers and inverters.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Spare registers sit behind gates that are closed in every mode the timer sees, so a chain through them would
# leave the next flop's scan input untimed. They stay off the chains, with their scan input on their own tied data.
set domain_flops(clk) {}
set domain_flops(fab_clk) {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match gen_spare* [$inst getName]]} {
        [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
        incr spare_flops
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![info exists domain_flops($port)]} {
        error "stitch: [$inst getName] is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    lappend domain_flops($port) [list $inst $x $y]
}

# CHAIN ORDER
# Flops are taken band by band in alternating direction, and each domain's list is cut into equal chains. Global
# placement leaves every flop at its own height, so the bands (four rows) are what keeps neighbours in a chain close.
proc serpentine {flops} {
    global dbu
    set band [expr {4 * 3.78 * $dbu}]
    set ordered {}
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set forward 1
    foreach y [lsort -integer [dict keys $rows]] {
        set row [lsort -integer -index 1 [dict get $rows $y]]
        if {!$forward} { set row [lreverse $row] }
        foreach flop $row { lappend ordered [lindex $flop 0] }
        set forward [expr {!$forward}]
    }
    return $ordered
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# A scan output carries a tie cell of the RTL, and synthesis may have put a buffer behind it. Once the port moves
# to its chain, that driver chain reads nothing and is removed back to the tie.
proc attach_scan_out {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loads > 0 || $driver eq ""} break
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} break
        set next "NULL"
        if {[string match sg13g2_buf_* $master]} {
            set next [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }
}

proc stitch_chain {block chain flops} {
    set count [llength $flops]
    if {$count == 0} { error "stitch: chain $chain is empty" }
    # No chain ends on the first stage of a synchronizer.
    set last [lindex $flops end]
    if {[string match *stage1_q* [$last getName]]} {
        for {set i [expr {$count - 2}]} {$i >= 0} {incr i -1} {
            if {![string match *stage1_q* [[lindex $flops $i] getName]]} break
        }
        if {$i < 0} { error "stitch: chain $chain holds only synchronizer first stages" }
        set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
    }
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $block $flop]
    }
    attach_scan_out $block "scan_out\[$chain\]" $previous
    puts "stitch: chain $chain has $count flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# CHAINS
set core_flops [serpentine $domain_flops(clk)]
set chain_length [expr {int(ceil([llength $core_flops] / 8.0))}]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $chain_length}]
    stitch_chain $block $chain [lrange $core_flops $first [expr {$first + $chain_length - 1}]]
}
stitch_chain $block 8 [serpentine $domain_flops(fab_clk)]
puts "stitch: $spare_flops spare flops left off the chains"
