set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set clock_gate_cell sg13g2_slgcp_1
set copy_suffix _cluster

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(JOIN_INPUT)
link_design saluda_sme
set block [ord::get_db_block]

# SOURCE OF A PIN
# The net behind buffers, inverters and delay cells, and the number of inverters passed on the way.
proc source_of {iterm} {
    set net [$iterm getNet]
    set inversions 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName] -> kind]} break
        if {$kind eq "inv"} { incr inversions }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} { return "" }
    list [$net getName] [expr {$inversions % 2}]
}

# COPIES
# A copy of a clock gate takes the loads of one cluster of its registers. It is joined back only where it is the
# gate's twin: the same cell, and clock, enable and test enable from the same sources with the same polarity.
set joined 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $clock_gate_cell || ![string match *$copy_suffix $name]} continue
    set original [$block findInst [string range $name 0 end-[string length $copy_suffix]]]
    if {$original eq "NULL" || [[$original getMaster] getName] ne $clock_gate_cell} {
        puts "join: FAIL, $name copies no clock gate"
        exit 1
    }
    foreach pin {CLK GATE SCE} {
        set copy_source [source_of [$inst findITerm $pin]]
        set original_source [source_of [$original findITerm $pin]]
        if {$copy_source eq "" || $copy_source ne $original_source} {
            puts "join: FAIL, $name takes $pin from $copy_source, [$original getName] from $original_source"
            exit 1
        }
    }
    set copy_net [[$inst findITerm GCLK] getNet]
    set original_net [[$original findITerm GCLK] getNet]
    foreach iterm [$copy_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $original_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $copy_net
    incr joined
}

write_verilog $::env(JOIN_OUTPUT)
puts "join: $joined copies of clock gates joined to their gates"
