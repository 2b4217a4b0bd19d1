source flow/settings.tcl

set_thread_count $thread_count
read_libraries
read_db $::env(ECO_START)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# REGISTER RECORDS
# Synthesis records each register of the RTL with its instance, before and after the patch, so registers are found
# by their RTL names and take the names that the patched netlist gives them.
proc read_register_record {file} {
    set record [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign [split $line "\t"] source fate instance
        if {$fate eq "kept"} { dict set record $source $instance }
    }
    close $handle
    return $record
}

set old_record [read_register_record $::env(ECO_OLD_REGISTERS)]
set new_record [read_register_record $::env(ECO_NEW_REGISTERS)]

# The database escapes the brackets of bus bits in instance names.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc register {source} {
    global block old_record
    if {![dict exists $old_record $source]} { error "eco: no register $source in the release netlist" }
    set inst [$block findInst [db_name [dict get $old_record $source]]]
    if {$inst eq "NULL"} { error "eco: register $source is not in the database" }
    return $inst
}

proc new_register_name {source} {
    global new_record
    if {![dict exists $new_record $source]} { error "eco: no register $source in the patched netlist" }
    db_name [dict get $new_record $source]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

# NEW CELLS
# Each new cell starts at the mean of the pins it joins and is legalized later with the old cells held.
set added {}

proc add_cell {master name} {
    global block db added
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name" }
    lappend added $inst
    return $inst
}

proc add_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "eco: cannot create net $name" }
    return $net
}

# Every net whose pins change is listed, so that routing redoes those nets alone.
set touched [dict create]

proc touch {net} {
    global touched
    dict set touched [$net getName] 1
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
    touch $net
}

proc detach {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    touch $net
    $iterm disconnect
}

proc attach {iterm net} {
    detach $iterm
    $iterm connect $net
    touch $net
}

proc place_near {inst} {
    global block
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            set box [$neighbour getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} { error "eco: [$inst getName] joins no placed cell" }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}

# Tie cells drive the reset pins of the registers that lose their reset, at most eight pins each.
set tie_loads 8
set tie_net ""
set tie_count 0
set tie_index 0

proc tie_high {inst pin} {
    global tie_net tie_count tie_index tie_loads
    if {$tie_net eq "" || $tie_count == $tie_loads} {
        incr tie_index
        set tie [add_cell sg13g2_tiehi eco_tie_high_$tie_index]
        set tie_net [add_net eco_tie_high_${tie_index}_out]
        connect $tie L_HI $tie_net
        set tie_count 0
    }
    attach [$inst findITerm $pin] $tie_net
    incr tie_count
}

# A new load joins the net of its tree whose driver is nearest and that has room, so that no net passes the
# libraries' fanout limit.
proc nearest_with_room {nets x y} {
    global cluster_size
    set best ""
    set best_distance 0
    foreach net $nets {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$loads >= $cluster_size} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco: no net with room among [llength $nets]" }
    return $best
}

proc clock_leaf {clock x y} {
    global block
    set leaves {}
    foreach net [$block getNets] {
        if {[string match "clknet_leaf_*_$clock" [$net getName]]} { lappend leaves $net }
    }
    nearest_with_room $leaves $x $y
}

# The nets of a port's buffer tree, which all carry the port's level.
proc buffer_tree {port} {
    global block
    set nets [list [[$block findBTerm $port] getNet]]
    set tree {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend tree $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    return $tree
}

# A net with a full fanout hands its scan data load to a new buffer, which then also takes the new load.
set fanout_index 0

proc net_with_room {net} {
    global cluster_size fanout_index
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads < $cluster_size} { return $net }
    set moved ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { set moved $iterm }
    }
    if {$moved eq ""} { error "eco: [$net getName] is full and has no scan load to hand over" }
    incr fanout_index
    set buffer [add_cell sg13g2_buf_1 eco_fanout_$fanout_index]
    set output [add_net eco_fanout_${fanout_index}_out]
    connect $buffer A $net
    connect $buffer X $output
    attach $moved $output
    return $output
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# REGISTERS OF THE RELEASE
set read_pointer_gray {}
set read_pointer {}
set write_pointer_gray {}
set write_pointer_sync {}
foreach bit {0 1 2 3} {
    lappend read_pointer_gray [register u_fabric_cdc.read_pointer_gray\[$bit\]]
    lappend read_pointer [register u_fabric_cdc.read_pointer\[$bit\]]
    lappend write_pointer_gray [register u_fabric_cdc.write_pointer_gray\[$bit\]]
    foreach stage {stage1_q stage2_q} {
        lappend write_pointer_sync [register u_fabric_cdc.u_write_pointer_sync.$stage\[$bit\]]
    }
}
set core_reset_sync [register u_fabric_cdc.u_core_reset_sync.stage2_q]

set core_reset_net [pin_net [lindex $read_pointer_gray 0] RESET_B]
set core_running_net [pin_net $core_reset_sync Q]
set fabric_reset_tree [buffer_tree fab_rst_n]

# BINARY READ POINTER
# The read pointer is decoded from its Gray code, so the binary register goes. Its place in the scan chain passes
# to its scan input, and its loads move to the decoder.
set scan_data_pin SCD
foreach inst $read_pointer {
    set scan_in [pin_net $inst $scan_data_pin]
    set output [pin_net $inst Q]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {[[$iterm getMTerm] getName] eq $scan_data_pin} {
            attach $iterm $scan_in
        }
    }
    foreach bterm [$output getBTerms] { error "eco: [$inst getName] drives port [$bterm getName]" }
}

set decoded {}
set next_state {}
foreach inst $read_pointer {
    lappend decoded [pin_net $inst Q]
    lappend next_state [pin_net $inst D]
}
set removed {}
foreach inst $read_pointer {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { detach $iterm }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}

# DEAD LOGIC
# The gates that only fed the binary register go too, back to the first gate that still has another load.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

set nets $next_state
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[loads $net] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} {
            error "eco: [$net getName] is dead but driven by [$driver getName]"
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || [$input getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
            detach $iterm
            lappend nets $input
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
foreach name $removed {
    puts "eco: removed $name"
}

set gray_nets [lmap inst $read_pointer_gray { pin_net $inst Q }]

# Bit 3 equals the Gray bit, so its loads move to that net.
set bit3 [lindex $decoded 3]
foreach iterm [$bit3 getITerms] {
    attach $iterm [lindex $gray_nets 3]
}
dict unset touched [$bit3 getName]
odb::dbNet_destroy $bit3

set higher [lindex $gray_nets 3]
foreach bit {2 1 0} {
    set xor [add_cell sg13g2_xor2_1 eco_read_pointer_decode_$bit]
    connect $xor A $higher
    connect $xor B [lindex $gray_nets $bit]
    connect $xor X [lindex $decoded $bit]
    set higher [lindex $decoded $bit]
}

# FABRIC RESET LEVEL
# fabric_running is low from fab_rst_n falling to the first fab_clk edge after it rises, and the core side sees it
# through a two-flop synchronizer. The three are plain flops outside the scan chains.
set write_reference [location [lindex $write_pointer_gray 0]]
set fabric_running [add_cell sg13g2_dfrbpq_1 [new_register_name u_fabric_cdc.fabric_running]]
set fabric_running_net [add_net u_fabric_cdc.fabric_running]
connect $fabric_running CLK [clock_leaf fab_clk {*}$write_reference]
connect $fabric_running RESET_B [nearest_with_room $fabric_reset_tree {*}$write_reference]
connect $fabric_running Q $fabric_running_net
tie_high $fabric_running D

set sync_reference [location [lindex $read_pointer_gray 0]]
set stage1 [add_cell sg13g2_dfrbpq_1 [new_register_name u_fabric_cdc.u_fabric_reset_sync.stage1_q]]
set stage1_net [add_net u_fabric_cdc.u_fabric_reset_sync.stage1_q]
set stage2 [add_cell sg13g2_dfrbpq_1 [new_register_name u_fabric_cdc.u_fabric_reset_sync.stage2_q]]
set stage2_net [add_net u_fabric_cdc.u_fabric_reset_sync.stage2_q]
connect $stage1 CLK [clock_leaf clk {*}$sync_reference]
connect $stage1 D $fabric_running_net
connect $stage1 Q $stage1_net
tie_high $stage1 RESET_B
connect $stage2 CLK [clock_leaf clk {*}$sync_reference]
connect $stage2 D $stage1_net
connect $stage2 Q $stage2_net
tie_high $stage2 RESET_B

# GRAY READ POINTER
# Reset only while the core is in reset and the fabric reset is seen: core_rst_n | fabric_running_seen.
set read_reset [add_cell sg13g2_or2_1 eco_read_pointer_reset]
set read_reset_net [add_net eco_read_pointer_reset_n]
connect $read_reset A $core_reset_net
connect $read_reset B $stage2_net
connect $read_reset X $read_reset_net
foreach inst $read_pointer_gray {
    attach [$inst findITerm RESET_B] $read_reset_net
}

# WRITE POINTER SYNCHRONIZER ON CLK
foreach inst $write_pointer_sync {
    tie_high $inst RESET_B
}

# WRITE POINTER
# Reset only while the fabric reset is low and the core reset is seen: fab_rst_n | core_running.
set write_reset [add_cell sg13g2_or2_1 eco_write_pointer_reset]
set write_reset_net [add_net eco_write_pointer_reset_n]
connect $write_reset A [nearest_with_room $fabric_reset_tree {*}$write_reference]
connect $write_reset B $core_running_net
connect $write_reset X $write_reset_net
foreach inst $write_pointer_gray {
    attach [$inst findITerm RESET_B] $write_reset_net
}

# The release pointer was cleared on the next edge while the core reset was seen, and now it holds. The slave pushes
# nothing then, so the next state becomes core_running ? next : pointer.
foreach inst $write_pointer_gray bit {0 1 2 3} {
    set next [pin_net $inst D]
    set select [add_cell sg13g2_mux2_1 eco_write_pointer_hold_$bit]
    set selected [add_net eco_write_pointer_next_$bit]
    detach [$inst findITerm D]
    connect $select A0 [net_with_room [pin_net $inst Q]]
    connect $select A1 $next
    connect $select S $core_running_net
    connect $select X $selected
    connect $inst D $selected
}

# NAMES OF THE PATCHED NETLIST
foreach group [list $read_pointer_gray $write_pointer_gray $write_pointer_sync] {
    foreach inst $group {
        set source ""
        dict for {name instance} $old_record {
            if {[db_name $instance] eq [$inst getName]} { set source $name }
        }
        set name [new_register_name $source]
        if {$name ne [$inst getName]} {
            puts "eco: renamed [$inst getName] to $name"
            $inst rename $name
        }
    }
}

# PLACEMENT AND SUPPLIES
foreach inst $added {
    place_near $inst
}
global_connect

puts "eco: added [llength $added] cells, removed [llength $removed]"
foreach inst $added {
    puts "eco: added [$inst getName] ([[$inst getMaster] getName])"
}

file mkdir $build_dir/edit
write_db $build_dir/edit/$top.odb
set handle [open $build_dir/edit/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
puts "eco: [dict size $touched] nets touched"
set handle [open $build_dir/edit/added_cells.txt w]
puts $handle [join [lmap inst $added { $inst getName }] "\n"]
close $handle
