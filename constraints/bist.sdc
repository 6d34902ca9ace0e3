# CLOCKS
source constraints/clocks.sdc
source constraints/derates.sdc

# TEST PINS
# Memory BIST runs with test logic and scan off.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST runs with flops on their functional data.
set_case_analysis 0 [get_ports scan_en]

# MEMORY COLLARS
# BIST mode: the select register is set, so every collar passes the controller's bus to its macro.
set_case_analysis 0 [get_pins {u_mbist.bist_sel$*/QN}]

# PORTS
source constraints/drivers.sdc
source constraints/ports.sdc
source constraints/scan.sdc
