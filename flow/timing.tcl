source flow/setup.tcl

# Times a saved stage in one mode: FLOW_STAGE names the database, FLOW_SDC the mode's file.
set stage $::env(FLOW_STAGE)
read_db $build/$stage.odb
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_flow_sdc
if {$stage ni {floorplan place}} {
  set_propagated_clock [all_clocks]
}
set_flow_rc
if {$stage in {route final}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set mode [file rootname [file tail [lindex $::env(FLOW_SDC) 0]]]
report_stage ${stage}_$mode
