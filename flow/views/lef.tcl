source flow/views/views.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $db_dir/$top.odb

# ABSTRACT
# The writer blocks every layer in use over the whole die, its pins included, and repeats the ends of each supply
# stripe as pin shapes of their own. The obstructions are cut open over the pins, so that the chip reaches them on
# their own layers, and shapes that lie inside another shape of the same pin are dropped.
set raw $view_dir/work/$top.lef
write_abstract_lef -bloat_occupied_layers $raw
set lines [split [read_file $raw] \n]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc to_microns {value} {
    global dbu
    set text [format %.3f [expr {double($value) / $dbu}]]
    return [regsub {\.?0+$} $text ""]
}

proc rect_line {box} {
    return "        RECT  [join [lmap value $box { to_microns $value }] { }] ;"
}

proc inside {inner outer} {
    lassign $inner x1 y1 x2 y2
    lassign $outer u1 v1 u2 v2
    expr {$x1 >= $u1 && $y1 >= $v1 && $x2 <= $u2 && $y2 <= $v2}
}

# The area of the die outside the given boxes, as rectangles: slices between the boxes' x edges, each cut at the
# boxes it crosses, with equal neighbouring slices joined.
proc complement {area boxes} {
    lassign $area left bottom right top
    set edges [list $left $right]
    foreach box $boxes { lappend edges [lindex $box 0] [lindex $box 2] }
    set edges [lsort -integer -unique [lmap edge $edges { expr {max($left, min($right, $edge))} }]]
    set slices {}
    foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
        set cuts {}
        foreach box $boxes {
            lassign $box u1 v1 u2 v2
            if {$u1 < $x2 && $u2 > $x1} { lappend cuts [list $v1 $v2] }
        }
        set spans {}
        set y $bottom
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut v1 v2
            if {$v1 > $y} { lappend spans [list $y $v1] }
            set y [expr {max($y, $v2)}]
        }
        if {$y < $top} { lappend spans [list $y $top] }
        if {[llength $slices] && [lindex $slices end 2] eq $spans} {
            lset slices end 1 $x2
        } else {
            lappend slices [list $x1 $x2 $spans]
        }
    }
    set rects {}
    foreach slice $slices {
        lassign $slice x1 x2 spans
        foreach span $spans { lappend rects [list $x1 [lindex $span 0] $x2 [lindex $span 1]] }
    }
    return $rects
}

# PINS
# Each pin's shapes by layer, taken from the PIN groups of the written abstract.
set output {}
set pin ""
set layer ""
set shapes {}
set obstructed {}
set tail_lines {}
set section macro
foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    switch -- $section {
        macro {
            if {[lindex $words 0] eq "PIN"} {
                set section pin
                set pin [lindex $words 1]
                set pin_lines [list $line]
                set pin_rects {}
            } elseif {[lindex $words 0] eq "OBS"} {
                set section obs
            } else {
                lappend output $line
            }
        }
        pin {
            lappend pin_lines $line
            if {[lindex $words 0] eq "LAYER"} {
                set layer [lindex $words 1]
            } elseif {[lindex $words 0] eq "RECT"} {
                dict lappend pin_rects $layer [lmap value [lrange $words 1 4] { to_dbu $value }]
            } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
                # Shapes are rewritten per layer, without those inside another of the same pin.
                set kept {}
                foreach entry $pin_lines {
                    if {[regexp {^\s*RECT\s} $entry]} continue
                    if {[regexp {^\s*LAYER\s+(\S+)} $entry -> port_layer]} {
                        if {![dict exists $pin_rects $port_layer]} { error "lef: pin $pin repeats layer $port_layer" }
                        lappend kept $entry
                        set boxes [lsort -unique [dict get $pin_rects $port_layer]]
                        set boxes [lsort -integer -index 0 [lsort -integer -index 1 $boxes]]
                        foreach box $boxes {
                            set covered 0
                            foreach other $boxes {
                                if {$other ne $box && [inside $box $other]} { set covered 1; break }
                            }
                            if {!$covered} {
                                lappend kept [rect_line $box]
                                dict lappend shapes $port_layer $box
                            }
                        }
                        dict unset pin_rects $port_layer
                        continue
                    }
                    lappend kept $entry
                }
                lappend output {*}$kept
                set section macro
            }
        }
        obs {
            if {[lindex $words 0] eq "LAYER"} {
                lappend obstructed [lindex $words 1]
            } elseif {[lindex $words 0] eq "END"} {
                set section tail
            }
        }
        tail {
            lappend tail_lines $line
        }
    }
}
if {$section ne "tail" || ![llength $obstructed]} { error "lef: the written abstract has no obstructions" }

# OBSTRUCTIONS
lappend output "  OBS"
foreach layer $obstructed {
    set pins {}
    if {[dict exists $shapes $layer]} { set pins [dict get $shapes $layer] }
    lappend output "    LAYER $layer ;"
    foreach box [complement $die_box $pins] { lappend output [rect_line $box] }
}
lappend output "  END"
lappend output {*}$tail_lines

set comment "# Generated by make views from the final layout."
write_file $view_dir/$top.lef [restamp [join $output \n] $comment]
