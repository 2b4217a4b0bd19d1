# The input path of input_pins packed to about 84%: the same box in front of the in_data pins, cut short to the
# east. Place-5 found that packing the loose box shortened the placement at every draw.
set input_reach $input_packed_reach
source flow/regions/input_pins.tcl
