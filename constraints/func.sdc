# CLOCKS
source constraints/clocks.sdc
source constraints/derates.sdc

# TEST PINS
# Functional mode: test logic and scan are off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# MEMORY COLLARS
# Functional mode: the BIST select register is clear, so every collar passes the functional port.
set_case_analysis 1 [get_pins {u_mbist.bist_sel$*/QN}]

# PORTS
source constraints/drivers.sdc
source constraints/ports.sdc
source constraints/scan.sdc
