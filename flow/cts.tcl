source flow/setup.tcl

read_db $build/place.odb
read_flow_sdc
set_flow_rc
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*DFF* *SDFL* *ICG* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}
free_hold_cells

# MACRO CLOCK PINS
# The SRAMs' clock pins leave the net before the tree is built, or the builder gives them a
# tree of their own that arrives well before the flops; they join the register tree afterwards.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

# CLOCK TREE
# LVT buffers; the skew bound keeps the port registers near the mean arrival.
build_clock_tree 20 -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable

# Leaf nets below a clock net, followed through buffers only.
proc clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend leaves {*}[clock_leaves $output] }
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers} { lappend leaves $net }
  return $leaves
}

# Each SRAM gets a buffer of its own on the net above the leaf buffer nearest its clock pin, so
# it is clocked with the flops around it (run 011: 225 to 249 ps at SS, flops 235 ps on average).
# Hung on that net directly, two SRAM clock pins of 25 fF each slowed its driver, and the flops
# behind it arrived up to 50 ps late (run 010).
set macro_clock_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach entry $macro_clocks {
  lassign $entry inst net
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf [clock_leaves $net] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      set parent [[[$iterm getInst] findITerm A] getNet]
      lassign [$iterm getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} { set best $parent; set best_distance $distance }
    }
  }
  if {$best eq ""} { error "cts: no register leaf under [$net getName] for [$inst getName]" }
  set above ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set above [[[$iterm getInst] findITerm A] getNet] }
  }
  if {$above eq "" || $above eq "NULL"} { error "cts: no buffer drives [$best getName]" }

  # The buffer sits beside the pin, on the side that faces the logic.
  regsub -all {[^A-Za-z0-9_]+} [$inst getName] _ name
  set buffer [odb::dbInst_create $block $macro_clock_master clkbuf_macro_$name]
  set clock_net [odb::dbNet_create $block clknet_macro_$name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $clock_net
  [$inst findITerm clk] connect $clock_net
  set box [$inst getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -2000 : 2000}]
  $buffer setLocation [expr {$x + $side}] $y
  $buffer setPlacementStatus PLACED
}

# SCAN ORDER
# A level whose settings ask for it has its chains stitched again in the order of the tree.
if {$scan_order eq "leaves"} {
  source flow/scan.tcl
  source flow/scan_order.tcl
  scan_order_by_leaves 16 {[.]first[$]} $build/reports/scan_chains.txt
}

# TIMING BEHIND THE TREE
# The constraints are read again, so that port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
repair_timing -setup

# HOLD
# Repaired at the fast corner in every mode, beyond the limit by the level's margin (15 ps unless
# its settings derive another): estimates read early paths a few ps slower than the extraction
# that sign-off makes, and wires are still to come.
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

report_clock_skew > $build/reports/cts_skew.rpt
report_stage cts
write_db $build/cts.odb
write_def $build/cts.def
