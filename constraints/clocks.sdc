# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name hclk -period 1250 [get_ports hclk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 38 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# CROSSINGS BETWEEN CLK AND HCLK
# The clocks are asynchronous. Every crossing passes a synchronizer or a four-phase handshake,
# so each path is bounded at one period of its destination clock and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous; bounded at one hclk period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
