# The packed input path and the packed spike table together: the first saves power on the busiest nets, the second
# wire on the largest unit.
source flow/regions/input_packed.tcl
source flow/regions/spike_packed.tcl
