source flow/setup.tcl

# One corner a session: with several loaded, each view takes the slow clock-to-output.
set corner [lindex $flow_corners 0]
set views $::env(FLOW_VIEWS)
read_db $build/final.odb
set ::clock_tree_built 1
read_flow_sdc
set_flow_rc

# PARASITICS
extract_parasitics
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# TIMING MODEL
write_timing_model -scene [lindex $flow_scenes 0] -library_name ${design}_$corner $views/${design}_$corner.lib

# ABSTRACT
# Pins and obstructions on M1 to M7; the supply mesh above stays the parent's to join.
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
