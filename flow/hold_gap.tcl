source flow/setup.tcl

# HOLD GAP
# Hold slack of every endpoint at the fast corner in one mode, on the routed layout, as the
# placement estimate, the global-route estimate, the flow's own extraction and sign-off's
# parasitics each give it. The
# differences size the margins that the hold repair keeps at each stage.
read_db $::env(GAP_DB)
set ::clock_tree_built 1
read_flow_sdc
set_flow_rc

proc endpoint_hold_slacks {} {
  set slacks [dict create]
  foreach pin [sta::endpoints] {
    set slack [$pin slack min]
    if {abs($slack) < 1e-6} { dict set slacks [get_full_name $pin] [sta::time_sta_ui $slack] }
  }
  return $slacks
}

estimate_parasitics -placement
set placed [endpoint_hold_slacks]
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route
estimate_parasitics -global_routing
set routed [endpoint_hold_slacks]
extract_wires
set extracted [endpoint_hold_slacks]
read_spef $::env(GAP_SPEF)
set signed [endpoint_hold_slacks]

set out [open $::env(GAP_OUT) w]
puts $out "endpoint,placement_ps,global_route_ps,extraction_ps,signoff_ps"
dict for {name slack} $signed {
  if {![dict exists $placed $name] || ![dict exists $routed $name] || ![dict exists $extracted $name]} continue
  puts $out [format "%s,%.2f,%.2f,%.2f,%.2f" $name [dict get $placed $name] [dict get $routed $name] \
    [dict get $extracted $name] $slack]
}
close $out
puts "hold_gap: [dict size $signed] endpoints in $::env(GAP_OUT)"
