source flow/eco_config/settings.tcl

# The change is made on release 3.0's routed database with the spare cells already placed: gate inputs move from
# their ties to the nets that the change needs, and gate outputs get nets. No cell is added, removed, moved or sized.
set_thread_count $thread_count
read_libraries
read_db $::env(ECO_START)

set block [ord::get_db_block]
set report_dir $build_dir/edit/reports
file mkdir $report_dir

# QUERIES
proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName] has no net on $pin" }
    return [$iterm getNet]
}

proc register_output {name} {
    return [pin_net [instance $name] Q]
}

# The net that an input port's buffer drives.
proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "eco: no port $port" }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} { error "eco: $port has [llength $loads] loads, not one input buffer" }
    set buffer [[lindex $loads 0] getInst]
    return [pin_net $buffer X]
}

proc middle {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# SPARE GROUPS
# Each group's cells are found by name, and the groups are ranked by their distance from where the logic is needed.
set spare_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^gen_spare\\\[(\d+)\\\]\.u_spare\.u_mux$} [$inst getName] -> group]} { lappend spare_groups $group }
}
if {[llength $spare_groups] != 24} { error "eco: [llength $spare_groups] spare groups, not 24" }

proc spare {group cell} {
    return [instance "gen_spare\\\[$group\\\].u_spare.$cell"]
}

set free [dict create]
foreach group $spare_groups {
    dict set free $group {u_nand_0 u_nand_1 u_nor_0 u_nor_1 u_inv_0 u_inv_1 u_mux u_aoi}
}

proc take {group cells} {
    global free
    set left [dict get $free $group]
    foreach cell $cells {
        set index [lsearch -exact $left $cell]
        if {$index < 0} { error "eco: $cell of spare group $group is taken" }
        set left [lreplace $left $index $index]
    }
    dict set free $group $left
}

proc has_free {group cells} {
    global free
    foreach cell $cells {
        if {[lsearch -exact [dict get $free $group] $cell] < 0} { return 0 }
    }
    return 1
}

proc nearest_group {point cells} {
    global spare_groups
    set best ""
    foreach group $spare_groups {
        if {![has_free $group $cells]} continue
        set length [distance $point [middle [list [spare $group u_mux]]]]
        if {$best eq "" || $length < $best_length} {
            set best $group
            set best_length $length
        }
    }
    if {$best eq ""} { error "eco: no spare group has $cells free" }
    return $best
}

proc tie_low {group} { return [pin_net [spare $group u_tie_complex] L_LO] }
proc tie_high {group} { return [pin_net [spare $group u_tie_high] L_HI] }

# EDITS
# Every pin that is moved is listed with its old and new net, and every net that gains or loses a pin is routed
# again in the next step.
set edits {}
set touched [dict create]
set cut [dict create]

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    $net setSigType SIGNAL
    return $net
}

proc move_pin {inst pin net} {
    global edits touched cut
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old eq $net} return

    # The spare cells and their ties are held from the flow's repair, and stay held once used.
    set inst_held [$inst isDoNotTouch]
    set net_held [$net isDoNotTouch]
    set old_held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old_held} { $old setDoNotTouch 0 }

    # A spare output's own net has no other pin and no wire, and goes.
    set old_name -
    if {$old ne "NULL"} {
        set old_name [$old getName]
        $iterm disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        } else {
            $old setDoNotTouch $old_held
            dict set touched $old_name 1
            dict set cut $old_name 1
        }
    }
    $iterm connect $net
    $inst setDoNotTouch $inst_held
    $net setDoNotTouch $net_held
    dict set touched [$net getName] 1
    lappend edits [list [$inst getName] [[$inst getMaster] getName] $pin $old_name [$net getName]]
}

# WIRE LAYERS
# A net that gains a pin keeps its wire and gets a branch, and a net that loses one is routed anew. The nets that
# the edit reads are therefore chosen among those whose wire stays on the change's top layer and below, and whose
# driver has a load to spare.
set top_level [[[$block getTech] findLayer $eco_top_layer] getRoutingLevel]

proc wire_top_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set level 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} { set level [$layer getRoutingLevel] }
    }
    return $level
}

proc low_wire {net} {
    global top_level
    return [expr {[wire_top_level $net] <= $top_level}]
}

proc spare_load {net} {
    return [expr {[llength [$net getITerms]] - 1 < 8}]
}

# A register output and the copies of it that buffers and inverters make, each with its polarity (1: true).
proc copies {net {polarity 1}} {
    set result [list [list $net $polarity]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_\d+$} $master]} {
            set result [concat $result [copies [pin_net $inst X] $polarity]]
        } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
            set result [concat $result [copies [pin_net $inst Y] [expr {!$polarity}]]]
        }
    }
    return $result
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: [$net getName] has no driver"
}

proc copies_of_polarity {register polarity} {
    set nets {}
    foreach copy [copies [register_output $register]] {
        if {[lindex $copy 1] == $polarity} { lappend nets [lindex $copy 0] }
    }
    return $nets
}

# The copy of the given polarity nearest to the point, on a low wire with a load to spare.
proc literal {register polarity point} {
    set best ""
    foreach net [copies_of_polarity $register $polarity] {
        if {![low_wire $net] || ![spare_load $net]} continue
        set length [distance $point [middle [list [driver_of $net]]]]
        if {$best eq "" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    if {$best eq ""} { error "eco: no copy of $register with polarity $polarity on a low wire" }
    return $best
}

# ADDRESS DECODE
# The slave's register range is the AND of the top byte's decode, bits [7:6] low and an o21ai that gives
# haddr[5:2] <= 9 as ~((haddr[3] | haddr[4]) & haddr[5]). With haddr[3] & haddr[2] in place of haddr[3], the gate
# gives haddr[5:2] <= 10, which takes in 0x28 and nothing else. The AND is a spare mux with a tied-low A0.
set address_2 [port_net {ahb_haddr[2]}]
set address_3 [port_net {ahb_haddr[3]}]
set address_4 [port_net {ahb_haddr[4]}]
set address_5 [port_net {ahb_haddr[5]}]
if {![low_wire $address_2] || ![low_wire $address_3] || ![spare_load $address_2]} {
    error "eco: the buffered haddr\[2\] or haddr\[3\] has a high wire or no load to spare"
}
set decode {}
foreach iterm [$address_3 getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_o21ai_1" && [$iterm getMTerm] ne "NULL" &&
        [[$iterm getMTerm] getName] eq "A1" && [pin_net $inst A2] eq $address_4 && [pin_net $inst B1] eq $address_5} {
        lappend decode $inst
    }
}
if {[llength $decode] != 1} { error "eco: [llength $decode] gates decode haddr[5:2] <= 9, not one" }
set decode [lindex $decode 0]
set decode_loads [lsearch -inline -all -not -exact [[pin_net $decode Y] getITerms] [$decode findITerm Y]]
if {[llength $decode_loads] != 1 || [[[[lindex $decode_loads 0] getInst] getMaster] getName] ne "sg13g2_nand4_1"} {
    error "eco: the decode gate [$decode getName] does not feed the register range's nand4 alone"
}

set address_group [nearest_group [middle [list $decode]] {u_mux}]
take $address_group {u_mux}
set address_and [new_net eco_config_address_3_and_2]
move_pin [spare $address_group u_mux] S $address_3
move_pin [spare $address_group u_mux] A1 $address_2
move_pin [spare $address_group u_mux] X $address_and
move_pin $decode A1 $address_and
puts "eco: address decode [$decode getName], AND of haddr\[3\] and haddr\[2\] in spare group $address_group"

# CONFIG SELECT
# CONFIG is read where register index 0xA (command_address[5:2] = 1010) meets a state that reads the registers
# (IDLE or CAL_WRITE, state[1] low). In those states the old read data is 0 at index 0xA. Bits [4:3] = 01 come from
# the read decode's own nor2 of command_address[4] and the complement of command_address[3], whose wire is low.
set index_registers {}
foreach bit {2 3 4 5} {
    lappend index_registers "u_fabric_cdc.command_address\\\[$bit\\\]\$_DFF_P_"
}
lassign $index_registers index_2 index_3 index_4 index_5
set state_1 {u_regs.state\[1\]$_DFFE_PP0P_}
set source_point [middle [lmap name [concat $index_registers [list $state_1]] {instance $name}]]

set select_cells {u_nand_0 u_nand_1 u_nor_0 u_inv_0}
set select_group [nearest_group $source_point $select_cells]
take $select_group $select_cells
set group_point [middle [list [spare $select_group u_nor_0]]]

set bits_4_3 {}
set index_3_complements [copies_of_polarity $index_3 0]
foreach net [copies_of_polarity $index_4 1] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne "sg13g2_nor2_1"} continue
        set other [pin_net $inst [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
        if {$other in $index_3_complements && [low_wire [pin_net $inst Y]] && [spare_load [pin_net $inst Y]]} {
            lappend bits_4_3 [pin_net $inst Y]
        }
    }
}
if {[llength $bits_4_3] == 0} { error "eco: no nor2 of command_address\[4\] and ~command_address\[3\] on a low wire" }
set bits_4_3 [lindex $bits_4_3 0]

set index_5_true [literal $index_5 1 $group_point]
set index_2_false [literal $index_2 0 $group_point]
set state_1_false [literal $state_1 0 $group_point]

set upper_n [new_net eco_config_index_5_3_n]
set lower_n [new_net eco_config_index_2_state_1_n]
set select [new_net eco_config_select]
set select_n [new_net eco_config_select_n]
move_pin [spare $select_group u_nand_0] A $index_5_true
move_pin [spare $select_group u_nand_0] B $bits_4_3
move_pin [spare $select_group u_nand_0] Y $upper_n
move_pin [spare $select_group u_nand_1] A $index_2_false
move_pin [spare $select_group u_nand_1] B $state_1_false
move_pin [spare $select_group u_nand_1] Y $lower_n
move_pin [spare $select_group u_nor_0] A $upper_n
move_pin [spare $select_group u_nor_0] B $lower_n
move_pin [spare $select_group u_nor_0] Y $select
move_pin [spare $select_group u_inv_0] A $select
move_pin [spare $select_group u_inv_0] Y $select_n
puts "eco: CONFIG select in spare group $select_group from [$index_5_true getName], [$bits_4_3 getName],\
    [$index_2_false getName] and [$state_1_false getName]"

# READ DATA
# command_rdata is the response register's D, so each bit of CONFIG that is not the old read path's 0 goes in
# there: TABLE_DEPTH 33 (bits 0 and 5) and METAL_REVISION (bits 8 to 11, 1 today). Each bit takes its value from a
# tie, so a later metal-only change of the revision moves ties only. Where the old read data's wire is low, a bit
# is built at D in one of three ways, as the group's cells allow: a mux (select_n ? old : tie), an a21oi and an
# inverter (~(select & tie | old) inverted) or two nor2 and an inverter (old | ~(select_n | ~tie)). Where it is
# not, the bit goes in front of the NAND that drives D, on an input with a low wire: that input is ANDed with
# ~(select & tie) by a nand2 and a mux with a tied-low A0.
set config_bits {0 1 5 1 8 1 9 0 10 0 11 0}
set flops {}
foreach {bit value} $config_bits {
    lappend flops [instance "u_fabric_cdc.response\\\[$bit\\\]\$_DFF_P_"]
}
set response_middle [middle $flops]

set direct_bits {}
foreach {bit value} $config_bits flop $flops {
    set old [pin_net $flop D]
    if {[low_wire $old]} {
        lappend direct_bits [list $bit $value $flop]
        continue
    }
    set nand [driver_of $old]
    if {![regexp {^sg13g2_nand[234]_1$} [[$nand getMaster] getName]]} {
        error "eco: response bit $bit has a high wire and no NAND in front of it"
    }
    set input ""
    foreach pin {A B C D} {
        set iterm [$nand findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {[low_wire $net] && [llength [$net getITerms]] == 2} {
            set input $pin
            break
        }
    }
    if {$input eq ""} { error "eco: the NAND in front of response bit $bit has no input on a low wire" }
    set group [nearest_group [middle [list $nand]] {u_nand_0 u_mux}]
    take $group {u_nand_0 u_mux}
    set enable_n [new_net eco_config_enable_n_$bit]
    set gated [new_net eco_config_gated_$bit]
    set tie [expr {$value ? [tie_high $group] : [pin_net [spare $group u_tie_gates] L_LO]}]
    move_pin [spare $group u_nand_0] A $select
    move_pin [spare $group u_nand_0] B $tie
    move_pin [spare $group u_nand_0] Y $enable_n
    move_pin [spare $group u_mux] S $enable_n
    move_pin [spare $group u_mux] A1 [pin_net $nand $input]
    move_pin [spare $group u_mux] X $gated
    move_pin $nand $input $gated
    puts "eco: CONFIG bit $bit = $value by nand2 and mux in spare group $group, at [$nand getName] $input"
}

set forms {
    mux {u_mux}
    aoi {u_aoi u_inv_0}
    aoi {u_aoi u_inv_1}
    nor {u_nor_0 u_nor_1 u_inv_1}
    nor {u_nor_0 u_nor_1 u_inv_0}
}
set slots {}
proc group_distance {point group} {
    return [distance $point [middle [list [spare $group u_mux]]]]
}

set ranked [lsort -command [list apply {{point a b} {
    expr {[group_distance $point $a] < [group_distance $point $b] ? -1 : 1}
}} $response_middle] $spare_groups]
foreach group $ranked {
    foreach {form cells} $forms {
        if {[llength $slots] < [llength $direct_bits] && [has_free $group $cells]} {
            take $group $cells
            lappend slots [list $group $form $cells]
        }
    }
}
if {[llength $slots] != [llength $direct_bits]} { error "eco: [llength $slots] slots for [llength $direct_bits] bits" }

# Bits go to slots in the order of least wire: from the old read data's driver to the slot and on to the flop.
proc slot_point {slot} {
    lassign $slot group form cells
    return [middle [list [spare $group [lindex $cells 0]]]]
}

proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}

set best ""
set indices {}
for {set index 0} {$index < [llength $slots]} {incr index} { lappend indices $index }
foreach order [permutations $indices] {
    set length 0.0
    foreach index $order item $direct_bits {
        set flop [lindex $item 2]
        set point [slot_point [lindex $slots $index]]
        set driver [driver_of [pin_net $flop D]]
        set length [expr {$length + [distance [middle [list $driver]] $point] +
            [distance $point [middle [list $flop]]]}]
    }
    if {$best eq "" || $length < $best_length} {
        set best $order
        set best_length $length
    }
}

foreach item $direct_bits index $best {
    lassign $item bit value flop
    lassign [lindex $slots $index] group form cells
    set inverter [lindex $cells end]
    set old [pin_net $flop D]
    set rdata [new_net eco_config_rdata_$bit]
    set tie [expr {$value ? [tie_high $group] : [tie_low $group]}]
    switch $form {
        mux {
            move_pin [spare $group u_mux] S $select_n
            move_pin [spare $group u_mux] A1 $old
            move_pin [spare $group u_mux] A0 $tie
            move_pin [spare $group u_mux] X $rdata
        }
        aoi {
            set rdata_n [new_net eco_config_rdata_n_$bit]
            move_pin [spare $group u_aoi] A1 $select
            move_pin [spare $group u_aoi] A2 $tie
            move_pin [spare $group u_aoi] B1 $old
            move_pin [spare $group u_aoi] Y $rdata_n
            move_pin [spare $group $inverter] A $rdata_n
            move_pin [spare $group $inverter] Y $rdata
        }
        nor {
            set value_bit [new_net eco_config_value_$bit]
            set rdata_n [new_net eco_config_rdata_n_$bit]
            set tie_n [expr {$value ? [pin_net [spare $group u_tie_gates] L_LO] : [tie_high $group]}]
            move_pin [spare $group u_nor_0] A $select_n
            move_pin [spare $group u_nor_0] B $tie_n
            move_pin [spare $group u_nor_0] Y $value_bit
            move_pin [spare $group u_nor_1] A $old
            move_pin [spare $group u_nor_1] B $value_bit
            move_pin [spare $group u_nor_1] Y $rdata_n
            move_pin [spare $group $inverter] A $rdata_n
            move_pin [spare $group $inverter] Y $rdata
        }
    }
    move_pin $flop D $rdata
    puts "eco: CONFIG bit $bit = $value by $form in spare group $group"
}

# RECORD
set handle [open $report_dir/edits.tsv w]
puts $handle "instance\tcell\tpin\told net\tnew net"
foreach edit $edits {
    puts $handle [join $edit "\t"]
}
close $handle
puts "eco: [llength $edits] pins moved, [dict size $touched] nets touched"

# A net that lost a pin is routed anew, since its old wire still reaches the pin. A net that only gained pins keeps
# its wire, and the router adds the branches.
set handle [open $build_dir/edit/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] eq "NULL"} continue
    puts $handle "$name\t[expr {[dict exists $cut $name] ? "anew" : "extend"}]"
}
close $handle

write_stage edit
