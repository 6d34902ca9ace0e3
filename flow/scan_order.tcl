# SCAN ORDER BY CLOCK LEAF
# The chains stitched by location before the tree existed are taken apart and stitched again in
# the order of the built tree: a chain walks every flop of one leaf before it moves on, and the
# leaves follow the tree depth first, so that the next leaf shares the deepest branch possible.
# A link inside one leaf sees almost no skew and needs no hold buffer.

# Clock pin of a scan element, and the net that feeds it.
proc scan_element_clock {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc scan_element_input {inst} {
  set master [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match DLL* $master] ? "D" : "SI"}]]
}

# The clock net one level up: through the buffer, inverter or clock gate that drives the net.
proc scan_clock_parent {net} {
  if {[llength [$net getBTerms]]} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [$input getNet] }
    }
    error "scan_order: [$inst getName] drives clock net [$net getName] from no input"
  }
  error "scan_order: clock net [$net getName] has no driver"
}

# Root-to-leaf list of the clock nets above a leaf, cached by leaf.
proc scan_clock_path {leaf} {
  global scan_paths
  set name [$leaf getName]
  if {![dict exists $scan_paths $name]} {
    set path [list $leaf]
    set net $leaf
    while {[set parent [scan_clock_parent $net]] ne ""} {
      set path [linsert $path 0 $parent]
      set net $parent
    }
    dict set scan_paths $name $path
  }
  return [dict get $scan_paths $name]
}

# Leaves of one clock in depth-first order, the branches of every node taken from west to east
# by the mean x of the scan elements below them. Returns a list of {leaf elements}.
proc scan_leaf_order {elements} {
  global scan_paths
  set scan_paths [dict create]
  set sum [dict create]
  set count [dict create]
  set by_leaf [dict create]
  foreach inst $elements {
    set leaf [scan_element_clock $inst]
    dict lappend by_leaf [$leaf getName] $inst
    set x [lindex [$inst getLocation] 0]
    foreach net [scan_clock_path $leaf] {
      dict incr count [$net getName]
      dict set sum [$net getName] [expr {[dict exists $sum [$net getName]] ? [dict get $sum [$net getName]] + $x : $x}]
    }
  }
  set keyed {}
  dict for {name members} $by_leaf {
    set key {}
    foreach net [dict get $scan_paths $name] {
      set mean [expr {int([dict get $sum [$net getName]] / [dict get $count [$net getName]])}]
      lappend key [format "%08d:%s" $mean [$net getName]]
    }
    lappend keyed [list [join $key "/"] [lindex [dict get $scan_paths $name] end] $members]
  }
  return [lmap entry [lsort -ascii -index 0 $keyed] {lrange $entry 1 2}]
}

# Flops of one leaf as a path of nearest neighbours, starting next to the point given.
proc scan_leaf_walk {members x y} {
  set left $members
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    set inst [lindex $left $best]
    lappend order $inst
    lassign [$inst getLocation] x y
    set left [lreplace $left $best $best]
  }
  return $order
}

proc scan_walk_leaves {leaves x y} {
  set order {}
  foreach entry $leaves {
    lassign $entry leaf members
    set walk [scan_leaf_walk $members $x $y]
    lappend order {*}$walk
    lassign [[lindex $walk end] getLocation] x y
  }
  return $order
}

# A net left without loads once its scan input is taken away goes, with the buffers and inverters
# that fed only it; the port buffers and the flops' own outputs stay.
proc scan_drop_dead_net {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return }
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { return }
      set driver $iterm
    }
    if {$driver eq ""} { odb::dbNet_destroy $net; return }
    set inst [$driver getInst]
    if {[string match input* [$inst getName]]} { return }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      odb::dbNet_destroy $net
      return
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# The net that starts chain i: the scan_in port's own net, or the output of its port buffer.
proc scan_chain_head {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [string match input* [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The pin that ends chain i: the input of the scan_out port's buffer, or the port itself.
proc scan_chain_tail {block index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match output* [[$iterm getInst] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $port
}

proc scan_output_net {block inst} {
  set output [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_q_[$inst getName]]
    $output connect $net
  }
  return $net
}

proc scan_order_by_leaves {chains first_stage_pattern report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Chain ends and scan elements
  set heads {}
  set tails {}
  for {set i 0} {$i < $chains} {incr i} {
    lappend heads [scan_chain_head $block $i]
    lappend tails [scan_chain_tail $block $i]
  }
  set flops [dict create clk {} hclk {}]
  set old_latches {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set clock [scan_clock_port [scan_element_clock $inst]]
      if {$clock ni {clk hclk}} { error "scan_order: [$inst getName] is clocked from '$clock'" }
      dict lappend flops $clock $inst
    } elseif {[string match scan_lockup_* [$inst getName]]} {
      lappend old_latches $inst
    }
  }

  # Take the old chains apart
  set dead {}
  foreach inst [concat [dict get $flops clk] [dict get $flops hclk] $old_latches] {
    set input [scan_element_input $inst]
    set net [$input getNet]
    if {$net ne "NULL"} {
      $input disconnect
      lappend dead $net
    }
  }
  foreach tail $tails {
    set net [$tail getNet]
    if {$net ne "NULL"} {
      $tail disconnect
      lappend dead $net
    }
  }
  set old_latch_names [lmap inst $old_latches {$inst getName}]
  foreach inst $old_latches {
    foreach pin {CLK Q} {
      set net [[$inst findITerm $pin] getNet]
      [$inst findITerm $pin] disconnect
      if {$pin eq "Q" && $net ne "NULL"} { lappend dead $net }
    }
    odb::dbInst_destroy $inst
  }
  # By name, since dropping one net can take the nets above it.
  set removed [llength [$block getInsts]]
  foreach name [lsort -unique [lmap net $dead {$net getName}]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { scan_drop_dead_net $net }
  }
  set removed [expr {$removed - [llength [$block getInsts]]}]

  # New order: hclk flops, then clk flops, each by leaf
  set hclk_order [scan_walk_leaves [scan_leaf_order [dict get $flops hclk]] 0 0]
  set clk_order [scan_walk_leaves [scan_leaf_order [dict get $flops clk]] 0 0]
  set total [expr {[llength $hclk_order] + [llength $clk_order]}]

  # The hclk part heads the chain that held it before, as the scan description of the release has it.
  if {[llength $old_latch_names] != 1 || ![regexp {^scan_lockup_(\d+)$} [lindex $old_latch_names 0] -> hclk_chain]} {
    error "scan_order: expected one lockup latch, found [llength $old_latch_names]"
  }

  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  set start 0
  set report [open $report_file w]
  set links 0
  set same 0
  for {set i 0} {$i < $chains} {incr i} {
    set size [expr {($i + 1) * $total / $chains - $i * $total / $chains}]
    set head {}
    if {$i == $hclk_chain} {
      set head $hclk_order
      set size [expr {$size - [llength $head]}]
    }
    set body [lrange $clk_order $start [expr {$start + $size - 1}]]
    incr start $size

    # A synchronizer's first stage must not end a chain, since its QN would then reach a port:
    # the last flop that is no first stage moves to the end.
    if {[regexp $first_stage_pattern [[lindex $body end] getName]]} {
      set last -1
      for {set k [expr {[llength $body] - 1}]} {$k >= 0} {incr k -1} {
        if {![regexp $first_stage_pattern [[lindex $body $k] getName]]} { set last $k; break }
      }
      if {$last < 0} { error "scan_order: chain $i holds only synchronizer first stages" }
      set body [concat [lreplace $body $last $last] [list [lindex $body $last]]]
    }

    set previous [lindex $heads $i]
    set elements [concat $head $body]
    set position 0
    foreach inst $elements {
      if {$position == [llength $head] && [llength $head]} {
        # Lockup latch on the leaf of the last hclk flop, which holds its bit over the half
        # period that clk may lag.
        set last_hclk [lindex $head end]
        set latch [odb::dbInst_create $block $latch_master scan_lockup_$i]
        [$latch findITerm CLK] connect [scan_element_clock $last_hclk]
        [$latch findITerm D] connect $previous
        $latch setLocation {*}[$last_hclk getLocation]
        $latch setPlacementStatus PLACED
        set previous [scan_output_net $block $latch]
      }
      [scan_element_input $inst] connect $previous
      set previous [scan_output_net $block $inst]
      incr position
    }
    for {set k 1} {$k < [llength $elements]} {incr k} {
      incr links
      if {[scan_element_clock [lindex $elements $k]] eq [scan_element_clock [lindex $elements [expr {$k - 1}]]]} { incr same }
    }
    set tail [lindex $tails $i]
    $tail connect $previous
    puts $report "chain $i [llength $elements] [llength $head]"
    puts "scan chain $i: [llength $elements] flops, [llength $head] of them on hclk"
  }
  close $report

  puts "scan_order: $total flops on $chains chains, hclk part on chain $hclk_chain, $removed cells of the old links removed"
  puts "scan_order: $same of the $links flop-to-flop links stay on one leaf"
}
