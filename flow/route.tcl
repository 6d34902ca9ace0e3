source flow/setup.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_flow_rc
set_dont_use {*DFF* *SDFL* *ICG* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}
free_hold_cells

# GLOBAL ROUTE
# Signals and clocks on M2 to M7; M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_design_on_case_ports 15
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_stage global_route

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build/reports/route_drc.rpt
count_wiring_faults

extract_wires
report_stage route
write_db $build/route.odb
write_def $build/route.def
