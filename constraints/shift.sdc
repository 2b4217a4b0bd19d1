set core_period 40.0
set fabric_period 40.0
set scan_delay 9.0

source constraints/saluda_sme.sdc

# MODE
# Shift mode: the core reset synchronizer is bypassed, so rst_n reaches every core flop. scan_en is left free, so
# the shift paths, the capture paths and the scan_en tree are all timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
