# SCAN PORTS
# Outside shift they carry no function, so the tester's half period is kept in every mode.
# They count from the same register as the clk ports, found once in ports.sdc, which every mode
# reads first: each search of the mean arrival times every register of the tree again.
set scan_budget [expr {0.5 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$clk_ports -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$clk_ports -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_ports -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_ports -min 0 [get_ports scan_out*]
