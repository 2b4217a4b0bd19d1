set core_period 40.0
set fabric_period 40.0
set scan_delay 9.0

source constraints/saluda_sme.sdc

# MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed, so the reset pins reach every flop.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
