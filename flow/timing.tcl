source flow/setup.tcl

# Times a saved stage in every mode: FLOW_STAGE names the database.
set stage $::env(FLOW_STAGE)
read_db $build/$stage.odb
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_flow_sdc
set_flow_rc
if {$stage in {floorplan place cts}} {
  estimate_parasitics -placement
} else {
  extract_wires
}
report_stage ${stage}_timing
