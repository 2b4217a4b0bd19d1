lassign $argv sdc output

proc inline {path} {
    set handle [open $path]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> sourced]} {
            lappend kept {*}[inline $sourced]
        } elseif {[regexp {^\s*set_driving_cell\s} $line]} {
            # The model would count the driver into every arc, and the chip adds its own.
            continue
        } else {
            lappend kept $line
        }
    }
    return $kept
}

set lines [inline $sdc]
if {[lsearch -regexp $lines {set_driving_cell}] >= 0} {
    error "model_sdc: a driving cell is left in $sdc"
}
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
