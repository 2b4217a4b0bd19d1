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

# Metal5 runs along the rails and gets no via to them, so a stripe over a rail would cut that rail's via stack to
# TopMetal1 (PDN-0179). The stripes are therefore centred between two rails.
set row_height 3.78
add_pdn_stripe -grid core -layer $stripe_layer -width $stripe_width -pitch $stripe_pitch \
    -offset [expr {$stripe_pitch / 2 + $row_height / 2}]
add_pdn_stripe -grid core -layer $supply_stripe_layer -width $supply_stripe_width -pitch $supply_stripe_pitch \
    -offset [expr {$supply_stripe_pitch / 2}] -extend_to_boundary
# The rail vias keep to a few columns, so that the stacks under each TopMetal1 stripe leave Metal2 and Metal4 tracks
# free for signals.
add_pdn_connect -grid core -layers [list Metal1 $supply_stripe_layer] -max_columns $rail_via_columns
add_pdn_connect -grid core -layers [list $stripe_layer $supply_stripe_layer]

# MACRO GRID
# The macros' supply pins run upright on Metal4. The core stripes stop at the macro halos, and denser stripes here
# cross the short VDD! and VDDARRAY! pin groups of every macro.
define_pdn_grid -name macros -macro -cells [list $calibration_macro $memory_macro] -grid_over_boundary \
    -voltage_domains CORE
add_pdn_stripe -grid macros -layer $stripe_layer -width $macro_stripe_width -pitch $macro_stripe_pitch \
    -offset [expr {$macro_stripe_pitch / 4}]
add_pdn_connect -grid macros -layers [list Metal4 $stripe_layer]
add_pdn_connect -grid macros -layers [list $stripe_layer $supply_stripe_layer]

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
