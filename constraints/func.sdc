set core_period 9.259
set fabric_period 20.0
set scan_delay 2.3   ;# scan ports are static in functional mode, a quarter period is left outside

source constraints/saluda_sme.sdc

# MODE
# Functional mode: scan shifting is off.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass of the core reset synchronizer is off.
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
