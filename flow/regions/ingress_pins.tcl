# The ingress alone, packed in front of the in_data pins over their height: the nets from the pins to its first
# registers are the busiest of the block, and the lanes and column sum stay free to follow it.
set input_reach $ingress_reach
source flow/regions/input_pins.tcl
set region_units(input) {u_ingress}
