source flow/eco_config/settings.tcl

# The paths that the change touched, in func at both corners: the read of CONFIG into the response register and the
# slave's decode of the register range. The database and each corner's parasitics are given, so that the paths of
# release 3.0 and of the change can be timed alike.
set_thread_count 4
read_libraries
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $mode_sdc(func)
source $platform/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $::env(PATHS_SPEF_[string toupper $corner])
}

set endpoints {}
foreach bit {0 5 8 9 10 11} {
    lappend endpoints "u_fabric_cdc.response\[$bit\]\$_DFF_P_/D"
}
foreach register {error_first_q wait_start_q fifo_write_q} {
    lappend endpoints "u_ahb.$register\$_DFF_PN0_/D"
}

foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    if {[llength $pin] != 1} { error "paths: no pin $endpoint" }
    foreach corner $corners {
        set setup [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0]
        set hold [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
        if {$setup eq "" || $hold eq ""} { error "paths: $endpoint is not timed at $corner" }
        puts [format "paths %s %s: setup %.3f ns from %s, hold %.3f ns from %s" $endpoint $corner \
            [get_property $setup slack] [get_full_name [get_property $setup startpoint]] \
            [get_property $hold slack] [get_full_name [get_property $hold startpoint]]]
    }
}
report_checks -to [get_pins {u_fabric_cdc.response[0]$_DFF_P_/D}] -path_delay max -corner slow -fields {cap slew} \
    -digits 3
report_checks -to [get_pins {u_ahb.error_first_q$_DFF_PN0_/D}] -path_delay max -corner slow -fields {cap slew} -digits 3
