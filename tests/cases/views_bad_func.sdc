create_clock -name clk -period 833 [get_ports clk]
source /opt/signoff/sdc.tcl
set_load 10 [get_ports rsp_valid]
set_false_path -hold -through [get_pins u_tlb/hit_way]
set_input_delay -clock clk -max 330 [get_ports req_vaild]
set_output_delay -clock clk -max 375 [get_ports rsp_valid]
