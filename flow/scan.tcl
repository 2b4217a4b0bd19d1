source flow/settings.tcl

read_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}

# FLOP SWAP
# Each flop is rebuilt as its scan twin under the same name with the same nets, and its scan enable joins scan_en.
# The scan data pins stay open until the chains are stitched by location after the first placement.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flops $master]} continue
    set twin [$db findMaster [dict get $scan_flops $master]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    dict incr swapped $master
}

set total 0
dict for {master count} $swapped {
    puts "scan: $count $master -> [dict get $scan_flops $master]"
    incr total $count
}
puts "scan: $total flops swapped"

set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_*lgcp_* [$master getName]]} continue
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]]} {
        puts "scan: [$inst getName] ([$master getName]) has no scan twin"
        incr left
    }
}
if {$left} {
    error "scan: $left flops left without a scan twin"
}

write_stage scan
