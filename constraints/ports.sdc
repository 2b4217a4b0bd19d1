source /opt/signoff/sdc.tcl

set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set core [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]

# WEST STREAM
set_input_delay {*}$core -min 0.0 [get_ports {in_valid in_first in_data[*]}]
set_input_delay {*}$core -max 3.7 [get_ports {in_valid in_first in_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]
set_output_delay {*}$core -max 3.7 [get_ports in_ready]

# EAST STREAMS
set_input_delay {*}$core -min 0.0 [get_ports {spec_ready rec_ready}]
set_input_delay {*}$core -max 4.6 [get_ports {spec_ready rec_ready}]
set_output_delay {*}$core -min 0.0 [get_ports {spec_valid spec_last spec_data[*] rec_valid rec_last rec_data[*]}]
set_output_delay {*}$core -max 4.6 [get_ports {spec_valid spec_last spec_data[*] rec_valid rec_last rec_data[*]}]

# AHB
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_input_delay {*}$fabric -max 9.0 $fabric_inputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs
set_output_delay {*}$fabric -max 9.0 $fabric_outputs

# SCAN
# Chains 0 to 7 are clocked by clk and chain 8 by fab_clk.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_input_delay {*}$core -max $scan_delay $core_scan_inputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_output_delay {*}$core -max $scan_delay $core_scan_outputs
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -max $scan_delay [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -max $scan_delay [get_ports {scan_out[8]}]
set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -max $scan_delay -add_delay [get_ports scan_en]

# RESETS
set_input_delay {*}$core 0.0 [get_ports rst_n]
# rst_n asserts asynchronously and is released through the core's two-flop synchronizer (bypassed in shift mode),
# so only its delay is bounded.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# No hold relation exists for an asynchronous reset.
set_false_path -hold -from [get_ports rst_n]

# fab_rst_n is released on a fab_clk edge within the AHB budget and has no synchronizer, so its release is timed
# as recovery and removal at every fabric register.
set_input_delay {*}$fabric -min 0.0 [get_ports fab_rst_n]
set_input_delay {*}$fabric -max 9.0 [get_ports fab_rst_n]
