source flow/settings.tcl

# VIEWS
set db_dir $::env(VIEWS_DB)
set view_dir $::env(VIEWS_DIR)
set corner_rc {slow max fast min}   ;# extraction corner of each timing corner

# The timing model keeps no clock arcs for rst_n, which is released through the core's synchronizer and only bounded
# by a maximum delay. fab_rst_n is released on a fab_clk edge, so its checks are recovery and removal.
set unclocked_inputs {rst_n}
set reset_inputs {fab_rst_n}

# PROCEDURES
# A model takes the block's name and then the mode and corner, with func left out so that the functional models keep
# the names that the chip already reads. The same stem names the library, because a chip loads both modes.
proc model_stem {mode corner} {
    if {$mode eq "func"} { return $corner }
    return ${mode}_$corner
}

# One corner's libraries only, so that no delay of another corner leaks into a view.
proc read_corner {corner} {
    global tech_lef cell_lef macro_lefs corner_libs db_dir top
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib $corner_libs($corner) { read_liberty $lib }
    read_db $db_dir/$top.odb
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# The writers stamp their first line with the tool's name, which the views replace with their own.
proc restamp {text comment} {
    set first [string first \n $text]
    if {![string match "*generated-by*" [string range $text 0 $first]]} {
        error "restamp: no generator line at the head of the written view"
    }
    return "$comment[string range $text $first end]"
}
