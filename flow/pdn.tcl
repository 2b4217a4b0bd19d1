source flow/settings.tcl

read_stage scan

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's supply pins are the TopMetal1 stripes. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_stripe_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_stripe_layer -width $supply_stripe_width -pitch $supply_stripe_pitch \
    -offset [expr {$supply_stripe_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_stripe_layer]

# MACRO GRID
# The macros' supply pins run upright on Metal4, so dense Metal5 stripes cross every one of them.
define_pdn_grid -name macros -macro -cells [list $calibration_macro $memory_macro] -grid_over_boundary \
    -voltage_domains CORE
add_pdn_stripe -grid macros -layer $macro_stripe_layer -width $macro_stripe_width -pitch $macro_stripe_pitch \
    -offset [expr {$macro_stripe_pitch / 4}]
add_pdn_connect -grid macros -layers [list Metal4 $macro_stripe_layer]
add_pdn_connect -grid macros -layers [list $macro_stripe_layer $supply_stripe_layer]

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
