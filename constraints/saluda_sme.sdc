# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CROSSINGS
# clk and fab_clk are asynchronous. Every crossing passes a two-flop synchronizer, a Gray-coded FIFO pointer or a
# handshake whose data is held until the other side has seen it, so only the delay is bounded, to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks fab_clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
# Same bound from the fabric side: FIFO storage, write pointer and request data are read after synchronization.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fab_clk] -to [get_clocks clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
