lassign $argv corner output

set platform_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx

proc read_lines {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    return $lines
}

proc is_entry {words} {
    if {[llength $words] != 4} { return 0 }
    foreach word $words {
        if {![string is double -strict $word]} { return 0 }
    }
    return 1
}

set platform [read_lines $platform_rules]
set nominal [read_lines $kit_rules/ihp-sg13g2.nom.magic.rules]
set scaled [read_lines $kit_rules/ihp-sg13g2.$corner.magic.rules]
if {[llength $platform] != [llength $nominal] || [llength $nominal] != [llength $scaled]} {
    error "rc_rules: the platform's and the kit's rules differ in length"
}

# SCALING
# The platform's rules hold one nominal model. The kit ships nominal, maximum and minimum rules with the same
# tables, so each capacitance and resistance of the platform's rules is scaled by the ratio between the kit's
# corner and nominal entries at the same place. Entries hold a distance, two capacitances and a resistance, and
# the headers must agree line by line.
set lines {}
set count 0
foreach line $platform nominal_line $nominal scaled_line $scaled {
    set words [regexp -inline -all {\S+} $line]
    if {![is_entry $words]} {
        if {$line ne $nominal_line || $line ne $scaled_line} {
            error "rc_rules: tables differ at '$line'"
        }
        lappend lines $line
        continue
    }
    if {![is_entry $nominal_line] || ![is_entry $scaled_line]} {
        error "rc_rules: no kit entry beside '$line'"
    }
    set values [list [lindex $words 0]]
    foreach index {1 2 3} {
        set value [lindex $words $index]
        set base [lindex $nominal_line $index]
        if {$base != 0} {
            set value [format %.6g [expr {$value * [lindex $scaled_line $index] / $base}]]
        }
        lappend values $value
    }
    lappend lines [join $values " "]
    incr count
}

set handle [open $output w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "rc_rules: $corner, $count entries scaled from $platform_rules"
