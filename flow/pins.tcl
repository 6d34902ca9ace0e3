# PIN PLAN
# Every interface is one group on its own edge, in bit order, centred on the unit that it serves.
# Positions follow from the outline and the port list alone, so they stay where they are from
# one layout of the level to the next. West and east pins are on M4, south pins on M5, each on
# a track of its layer; reports/pin_plan.csv lists them for the floorplan check and the notes.
set pin_length 0.192
set pin_width 0.024
set track_offset 0.012
set track_pitch 0.048
set plan_file [open $build/reports/pin_plan.csv w]
puts $plan_file "pin,group,edge,layer,x_um,y_um"

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# One group: pins in order from the low end of the edge, every pitch tracks, centred on the
# given position along the edge, skipping tracks that another group holds.
set held_tracks {}
proc place_group {group edge names centre pitch} {
  global held_tracks die_width die_height pin_length pin_width track_offset track_pitch plan_file
  set span [expr {[llength $names] * $pitch}]
  set track [expr {round(($centre - $track_offset) / $track_pitch - $span / 2.0)}]
  set edge_tracks [expr {int((($edge eq "bottom" ? $die_width : $die_height) - $track_offset) / $track_pitch)}]
  foreach name $names {
    while {[lsearch -exact $held_tracks $edge:$track] >= 0} { incr track }
    if {$track < 40 || $track > $edge_tracks - 40} { error "pins: group $group runs off the $edge edge at $name" }
    set along [expr {$track_offset + $track * $track_pitch}]
    switch $edge {
      left { set layer M4; set x [expr {$pin_length / 2}]; set y $along; set size [list $pin_length $pin_width] }
      right { set layer M4; set x [expr {$die_width - $pin_length / 2}]; set y $along; set size [list $pin_length $pin_width] }
      bottom { set layer M5; set x $along; set y [expr {$pin_length / 2}]; set size [list $pin_width $pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    puts $plan_file [format "%s,%s,%s,%s,%.3f,%.3f" $name $group $edge $layer $x $y]
    for {set near [expr {$track - $pitch + 1}]} {$near < $track + $pitch} {incr near} {
      lappend held_tracks $edge:$near
    }
    incr track $pitch
  }
}

# WEST
# The request and management groups meet at the request register in the middle of the edge;
# the responses leave below them, from the last stage.
set west_pitch 8
set middle_y [expr {$die_height / 2}]
set request [ports_matching {req_*}]
set management [ports_matching {mgmt_*}]
set response [ports_matching {rsp_*}]
set request_span [expr {[llength $request] * $west_pitch * $track_pitch}]
set management_span [expr {[llength $management] * $west_pitch * $track_pitch}]
set response_span [expr {[llength $response] * $west_pitch * $track_pitch}]
place_group request left $request $middle_y $west_pitch
place_group management left $management [expr {$middle_y + ($request_span + $management_span) / 2 + 2.0}] $west_pitch
place_group response left $response [expr {$middle_y - ($request_span + $response_span) / 2 - 2.0}] $west_pitch

# EAST
# L2 in the middle at the reload engines, snoops above it beside the filter macros, R/C stores
# below it.
set east_pitch 5
set l2 [ports_matching {l2_*}]
set snoop [ports_matching {snp_*}]
set rc [ports_matching {rc_*}]
set l2_span [expr {[llength $l2] * $east_pitch * $track_pitch}]
set snoop_span [expr {[llength $snoop] * $east_pitch * $track_pitch}]
set rc_span [expr {[llength $rc] * $east_pitch * $track_pitch}]
place_group l2 right $l2 $middle_y $east_pitch
place_group snoop right $snoop [expr {$middle_y + ($l2_span + $snoop_span) / 2 + 2.0}] $east_pitch
place_group rc right $rc [expr {$middle_y - ($l2_span + $rc_span) / 2 - 2.0}] $east_pitch

# SOUTH
# Scan pins first, each pair under the stripe that its chain covers; then the main clock, its
# reset and the test controls at the middle of the edge, and the AHB group with its clock and
# reset under the east columns, where the configuration is used.
set south_pitch 4
set chains 16
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {$margin + ($chain + 0.5) * $core_width / $chains}]
  place_group scan_$chain bottom [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $centre $south_pitch
}
place_group control bottom {clk rst_n test_mode scan_en} [expr {$die_width / 2}] $south_pitch
# The AHB group sits between two scan pairs, at the stripe edge nearest the east columns' middle,
# on every third track so that it fits there.
set ahb [concat {hclk hresetn} [ports_matching {ahb_*}]]
set stripe [expr {$core_width / $chains}]
set ahb_centre [expr {$margin + round(($east_x + $large_width) / $stripe) * $stripe}]
place_group ahb bottom $ahb $ahb_centre 3

close $plan_file
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: no plan for [join $unplaced {, }]" }
