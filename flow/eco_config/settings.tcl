source flow/settings.tcl

# The change's wires stay on Metal2 and Metal3 and the vias below them, so that it costs the fewest masks.
set eco_bottom_layer Metal2
set eco_top_layer Metal3
