# CLOCKS
source constraints/shift_clocks.sdc
source constraints/derates.sdc

# TEST PINS
# Scan shift: test mode opens the clock gates.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORTS
source constraints/drivers.sdc
source constraints/ports.sdc
source constraints/scan.sdc
