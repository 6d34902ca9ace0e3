# CLOCKS
# The tester drives both clock ports at 100 MHz in phase, so they are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 38 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
