# Lane strips alone, beside the calibration macros that the lanes read
source flow/regions/lanes.tcl
