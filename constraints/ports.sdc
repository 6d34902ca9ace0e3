# LOADS
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set hclk_ports [at_mean_arrival hclk]

# WEST: REQUESTS, RESPONSES, MANAGEMENT
set west_inputs [get_ports {req_valid req_thread* req_ea* req_type* req_tag* mgmt_valid mgmt_op* mgmt_thread* mgmt_data*}]
set west_outputs [get_ports {req_ready rsp_* mgmt_ready}]
set_input_delay {*}$clk_ports -max 330 $west_inputs
set_input_delay {*}$clk_ports -min 0 $west_inputs
set_output_delay {*}$clk_ports -max 375 $west_outputs
set_output_delay {*}$clk_ports -min 0 $west_outputs

# EAST: L2 RELOAD, R/C STORES, SNOOPS
set east_inputs [get_ports {l2_req_ready l2_rsp_* rc_ready rc_ack_* snp_valid snp_addr* snp_own}]
set east_outputs [get_ports {l2_req_valid l2_req_id* l2_req_addr* rc_valid rc_id* rc_addr* rc_data* rc_strb* snp_credit}]
set_input_delay {*}$clk_ports -max 455 $east_inputs
set_input_delay {*}$clk_ports -min 0 $east_inputs
set_output_delay {*}$clk_ports -max 455 $east_outputs
set_output_delay {*}$clk_ports -min 0 $east_outputs

# SOUTH: AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$hclk_ports -max 625 $ahb_inputs
set_input_delay {*}$hclk_ports -min 0 $ahb_inputs
set_output_delay {*}$hclk_ports -max 625 $ahb_outputs
set_output_delay {*}$hclk_ports -min 0 $ahb_outputs

# RESETS
# rst_n is asynchronous at the pin and enters through reset_sync; bounded at one clk period.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_n]
# hresetn is asynchronous at the pin and enters through reset_sync; bounded at one hclk period.
set_max_delay [get_property [get_clocks hclk] period] -ignore_clock_latency -from [get_ports hresetn]
# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports hresetn]
