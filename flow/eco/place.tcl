source flow/settings.tcl

set_thread_count $thread_count
read_libraries
read_db $build_dir/edit/$top.odb

set block [ord::get_db_block]

proc read_list {file} {
    set handle [open $file]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return $names
}

# LEGALIZATION
# The fill goes, and every cell of the release is locked while the new cells are legalized, so that only the new
# cells move. The old cells then take back their own status.
remove_fillers

set added [dict create]
foreach name [read_list $build_dir/edit/added_cells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: added cell $name is missing" }
    dict set added $name 1
}

set held {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED}} {
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

dict for {name value} $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "eco: %s at (%.2f, %.2f)" $name [expr {double($x) / [$block getDefUnits]}] \
        [expr {double($y) / [$block getDefUnits]}]]
}

file mkdir $build_dir/place
write_db $build_dir/place/$top.odb

# Only the new cells moved, and their nets are the edit's.
file copy -force $build_dir/edit/touched_nets.txt $build_dir/place/touched_nets.txt
