source flow/settings.tcl

read_stage place

set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# PORT BUFFERS
# Every port that switches in func gets a buffer at its pin. Scan enable and test mode are constant in func, so
# they get none here. Scan enable's pin buffer is the root of the tree planned at placement, which repair leaves
# alone.
buffer_ports -inputs -outputs

# MACRO CLOCK PINS
# The tree builder gives the SRAMs an early tree of their own, which the calibration read path cannot afford. Each
# SRAM clock pin is driven by a buffer at the pin while the tree is built, so that the tree takes it as a register.
set macro_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lassign [[$inst findITerm $macro_clock_pin] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $name/$macro_clock_pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name macro_clock -net_name macro_clock]
    set_dont_touch $buffer
    lappend macro_buffers [get_name $buffer]
}
detailed_placement

# CLOCK TREES
estimate_parasitics -placement
set tree_options [list -buf_list $clock_tree_cells -sink_clustering_size $cluster_size -max_skew $max_skew]
# Options added for a comparison only, such as another leaf slew aim or cell list (runs/, clock-3)
if {[info exists ::env(CLOCK_TREE_EXTRA)]} { lappend tree_options {*}$::env(CLOCK_TREE_EXTRA) }
if {$clock_tree_style eq "trunk"} {
    # The trees behind the gates are built first, each inside its register group, and the trunk from the clock
    # pins to the gates and the free registers after them, balanced against the gates' own trees.
    set gated_nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $clock_gate_cell} {
            lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
    clock_tree_synthesis -clk_nets {clk fab_clk} {*}$tree_options
} else {
    clock_tree_synthesis {*}$tree_options
}

# The buffers come out again and each SRAM clock pin takes the leaf net of its buffer, so the SRAM is clocked with
# the registers of that leaf and not one buffer later.
foreach name $macro_buffers {
    set buffer [$block findInst $name]
    set leaf [[$buffer findITerm A] getNet]
    set pin_net [[$buffer findITerm X] getNet]
    set pins {}
    foreach iterm [$pin_net getITerms] {
        if {[$iterm getInst] ne $buffer} { lappend pins $iterm }
    }
    unset_dont_touch [get_cells $name]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $pin_net
    foreach iterm $pins {
        $iterm connect $leaf
        puts "cts: [[$iterm getInst] getName] on [$leaf getName]"
    }
}

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_modes

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_stage cts

# HIGH FANOUT NETS
# Scan enable reaches every scan flop and clock gate, and each region hold many enables, so their buffer trees are
# counted.
proc buffer_tree {net} {
    set buffers 0
    set pins 0
    set widest 0
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            } else {
                incr pins
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    list $pins $buffers $widest
}

set high_fanout [list scan_en [[[$block findBTerm scan_en] getNet] getName]]
foreach inst [$block getInsts] {
    if {[string match u_stall.hold_* [$inst getName]]} {
        lappend high_fanout [$inst getName] [[[$inst findITerm Q] getNet] getName]
    }
}
foreach {source name} $high_fanout {
    lassign [buffer_tree [$block findNet $name]] pins buffers widest
    puts "cts: $source reaches $pins pins through $buffers buffers and inverters, largest fanout $widest"
}

report_design_area
