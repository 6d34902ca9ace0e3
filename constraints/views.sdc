# CLOCKS
source constraints/clocks.sdc
source constraints/derates.sdc

# TEST PINS
# The timing views describe the functional mode.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# MEMORY COLLARS
# Functional mode: the BIST select register is clear, so every collar passes the functional port.
set_case_analysis 1 [get_pins {u_mbist.bist_sel$*/QN}]

# PORTS
# No driver on the inputs: the parent times its own drivers into the model's pins.
source constraints/ports.sdc
source constraints/scan.sdc
