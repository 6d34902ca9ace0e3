source flow/setup.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_flow_sdc
set_flow_rc
set_dont_use {*DFF* *SDFL* *ICG* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}
free_hold_cells
set_routing_layers -signal M2-M7 -clock M2-M7

# SCAN ENABLE TREE
# scan_en and test_mode are constant in every mode, and the timer reads no real slew on a
# constant net: 0.11 ns on the scan_en tree where sign-off read 0.44 against 0.32. The case
# analysis on both ports is taken off for a repair of limits, then the constraints are read again.
extract_wires
report_stage eco_before
foreach mode $flow_modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_on_extracted_wires -rounds 2 -hold 0 -slew_margin 10
read_flow_sdc

# REPAIR ON EXTRACTED WIRES
# Each round extracts the routed wires, repairs setup and hold in every mode, routes the changed
# nets again and keeps the round only if it gains. Hold aims past the limit at the fast corner
# by the level's margin (10 ps by default), since sign-off's own extraction has read a few ps
# below the router's.
extract_wires
repair_on_extracted_wires -rounds 4 -setup_margin 3 -hold_margin $eco_hold_margin

# CHECKS
check_routing_rules $build/reports/eco_drc.rpt
count_wiring_faults

extract_wires
report_stage eco
write_db $build/eco.odb
write_def $build/eco.def
