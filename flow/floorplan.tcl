source flow/setup.tcl
source flow/scan.tcl

read_flow_lefs
read_verilog $build/synth.v
link_design $design
read_flow_sdc
set_flow_rc

# SCAN SWAP
# Before sizing the outline, so that the 66% counts the scan flops that are placed.
scan_swap

# OUTLINE
# Core from 66% utilization of the cells and macros, 1.6:1 wide; the die adds a margin of
# four rows for the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.66
set aspect 1.6
set row 0.27
set site 0.054
set margin 1.08
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site) * $site}]
set core_height [expr {ceil($core_area / $core_width / $row) * $row}]

# Each level's outline is fixed at its first routed layout, so later netlists keep the die, the
# bumps and the pins where they are: hron_mmu at RTL freeze (run 010), hron_mmu8 at its first
# routed layout (run 019).
set frozen_outlines {hron_mmu {238.788 149.31} hron_mmu8 {257.148 160.92}}
if {[dict exists $frozen_outlines $plan_level]} {
  lassign [dict get $frozen_outlines $plan_level] frozen_width frozen_height
  if {abs($core_width - $frozen_width) > 5.0 || abs($core_height - $frozen_height) > 3.0} {
    puts [format "outline: the netlist asks for %.2f x %.2f um, the frozen outline is kept" $core_width $core_height]
  }
  set core_width $frozen_width
  set core_height $frozen_height
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Large macros have all pins on their west edge (M4); MY turns them to face east.
# Centre stack, top row: filter macros 0 to 3. Below it the TLB in two rows of two way-pairs,
# each pair a mirrored tag macro and an upright data macro facing one compare channel.
# East of the stack: filter macros 4 to 7 and the group-tag macro in two back-to-back columns,
# the west one facing the stack and the east one facing the port strip.
# Thread band: the SLB macros in a spine down its middle, tile column A (threads 0 to 3)
# west of it and column B east of it, each macro facing its own tile.
set large_width 16.72
set large_height 42.0
set small_width 6.08
set small_height 11.2
set east_strip 12.0                       ;# east port registers, reload engines, queues
set channel 10.0                          ;# compare channel and the channel before the east columns
set row_gap 4.32                          ;# between macro rows, for buffers and wires
set back_gap 0.54                         ;# between macros standing back to back, off the site grid

proc macro_by_pattern {masters pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
# Snapped down to the M4 pin pitch (y) and the site (x), so that the macro's pins land on tracks
# and the placer's own rounding never pushes it past the core.
proc place_block {name x y orient} {
  set x [expr {floor(($::margin + $x) / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor(($::margin + $y) / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

set tlb_tags [macro_by_pattern fakeram_256x64 {tlb.*tag}]
set tlb_data [macro_by_pattern fakeram_256x64 {tlb.*data}]
set filters [macro_by_pattern fakeram_256x64 {u_filter}]
set group_tags [macro_by_pattern fakeram_256x64 {inval.*group|group_tag}]
set slb_macros [macro_by_pattern fakeram_32x46 {.}]
if {[llength $tlb_tags] != 4 || [llength $tlb_data] != 4 || [llength $filters] != 8 || [llength $group_tags] != 1} {
  error "macros: found [llength $tlb_tags] TLB tag, [llength $tlb_data] TLB data, [llength $filters] filter, [llength $group_tags] group-tag macros"
}

set east_x [expr {$core_width - $east_strip - 2 * $large_width - $back_gap}]
set stack_width [expr {4 * $large_width + 2 * $channel + $back_gap}]
set stack_x [expr {$east_x - $channel - $stack_width}]
set row_y {}
for {set r 1} {$r <= 3} {incr r} {
  lappend row_y [expr {$core_height - $r * $large_height - ($r - 1) * $row_gap}]
}
set column_x {}
set column_orient {}
foreach offset [list 0 [expr {$large_width + $channel}] [expr {2 * $large_width + $channel + $back_gap}] \
    [expr {3 * $large_width + 2 * $channel + $back_gap}]] orient {MY R0 MY R0} {
  lappend column_x [expr {$stack_x + $offset}]
  lappend column_orient $orient
}

foreach name [lrange $filters 0 3] x $column_x orient $column_orient {
  place_block $name $x [lindex $row_y 0] $orient
}
foreach way {0 1 2 3} {
  set y [lindex $row_y [expr {1 + $way / 2}]]
  set pair [expr {2 * ($way % 2)}]
  place_block [lindex $tlb_tags $way] [lindex $column_x $pair] $y MY
  place_block [lindex $tlb_data $way] [lindex $column_x [expr {$pair + 1}]] $y R0
}
foreach name [lrange $filters 4 6] y $row_y {
  place_block $name $east_x $y R0
}
foreach name [list [lindex $filters 7] [lindex $group_tags 0]] y [lrange $row_y 0 1] {
  place_block $name [expr {$east_x + $large_width + $back_gap}] $y MY
}

# SLB macros: two per tile, tiles in two columns of THREADS/2 rows. At eight threads a strip
# beside the stack is kept for the TLB's entry flops, so the thread band ends before it.
set tlb_strip [expr {$plan_level eq "hron_mmu8" ? 22.0 : 0.0}]
set band_width [expr {$stack_x - $tlb_strip}]
set spine_x [expr {$band_width / 2}]
set tiles_per_column [expr {[llength $slb_macros] / 4}]
set tile_height [expr {$core_height / $tiles_per_column}]
set threads {}
foreach name $slb_macros {
  if {![regexp {\[([0-9]+)} $name -> thread]} { error "macros: no thread index in $name" }
  dict lappend threads $thread $name
}
foreach thread [lsort -integer [dict keys $threads]] {
  set column [expr {$thread / $tiles_per_column}]
  set tile [expr {$thread % $tiles_per_column}]
  set middle [expr {$core_height - ($tile + 0.5) * $tile_height}]
  set x [expr {$column == 0 ? $spine_x - $small_width - $back_gap / 2 : $spine_x + $back_gap / 2}]
  set orient [expr {$column == 0 ? "R0" : "MY"}]
  foreach name [dict get $threads $thread] y [list [expr {$middle - $small_height - $back_gap}] [expr {$middle + $back_gap}]] {
    place_block $name $x $y $orient
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

if {$plan_level eq "hron_mmu8"} {
  source flow/regions.tcl
}

# PINS
# West: requests, responses, management. East: L2, R/C stores, snoops. South: AHB, clocks,
# resets and test pins. The eight-thread level places each pin by its own plan.
if {$plan_level eq "hron_mmu8"} {
  source flow/pins.tcl
} elseif {$pins_from ne ""} {
# A later layout of a released level takes every signal pin from the release's routed DEF,
# shape for shape, so that it replaces the release without a change in the parent.
set in [open $pins_from]
set text [read $in]
close $in
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
set taken 0
foreach {all name layer x1 y1 x2 y2 x y} [regexp -all -inline {\n\s+- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $text] {
  set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}]]
  place_pin -pin_name $name -layer $layer -location $centre -pin_size [list [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
  incr taken
}
set signal_pins [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$taken != $signal_pins} { error "floorplan: $pins_from gives $taken pins of $signal_pins" }
puts "floorplan: $taken pins from $pins_from"
} else {
set west_pins [get_ports {req_* rsp_* mgmt_*}]
set east_pins [get_ports {l2_* rc_* snp_*}]
set south_pins [get_ports {ahb_* clk rst_n hclk hresetn test_mode scan_en}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
# Scan pins in index order along the south edge, each pair under the stripe that its chain covers.
set chains 16
for {set i 0} {$i < $chains} {incr i} {
  set low [expr {$margin + $i * $core_width / $chains}]
  set high [expr {$margin + ($i + 1) * $core_width / $chains}]
  set_io_pin_constraint -pin_names [get_ports [list "scan_in\[$i\]" "scan_out\[$i\]"]] -region [format "bottom:%.2f-%.2f" $low $high]
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

# TAPS
# Rows stop 1.08 um from the macros; the channels keep room for the hold buffers at their pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

source flow/power.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
