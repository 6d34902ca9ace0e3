# SCAN PORTS
# Outside shift they carry no function, so the tester's half period is kept in every mode.
set scan_budget [expr {0.5 * [get_property [get_clocks clk] period]}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_budget [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -max $scan_budget [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]
