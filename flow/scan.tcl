# SCAN SWAP
# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold, keeping its name, place and nets.
# Both store the same value and give it inverted on QN. SE goes to scan_en; SI waits for the stitch.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$placed} {
      $scan setLocation {*}$location
      $scan setPlacementStatus PLACED
    }
    incr count
  }
  set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
  if {$left} { error "scan_swap: $left flops have no scan twin" }
  puts "scan_swap: $count flops swapped to SDFH"
  return $count
}

# CLOCK OF A FLOP
# Follows the clock pin back through buffers, inverters and clock gates to the port.
proc scan_clock_port {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
}

# SCAN STITCH
# Chains are cut from the placed flops in vertical stripes of equal count, west to east, so
# chain i lies over stripe i, above its own pair of scan pins on the south edge.
# Inside a stripe a chain climbs its west half and comes down its east half, so both ends lie
# near the south edge. hclk flops head the chain of the stripe they sit in, followed by a
# DLLx1 lockup latch on hclk, which holds their last bit over the half period that clk may lag.
proc scan_stitch {chains first_stage_pattern} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set by_clock [dict create clk {} hclk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk hclk}} { error "scan_stitch: [$inst getName] is clocked from '$clock'" }
    lassign [$inst getLocation] x y
    dict lappend by_clock $clock [list $x $y $inst]
  }
  set hclk_flops [dict get $by_clock hclk]
  set clk_flops [lsort -integer -index 0 [dict get $by_clock clk]]
  set total [expr {[llength $hclk_flops] + [llength $clk_flops]}]

  # Stripe that the hclk flops sit in, by their mean x against the stripes of all flops.
  set all_x [lsort -integer [lmap flop [concat $hclk_flops $clk_flops] {lindex $flop 0}]]
  set mean_x [expr {[tcl::mathop::+ 0 {*}[lmap flop $hclk_flops {lindex $flop 0}]] / max(1, [llength $hclk_flops])}]
  set hclk_chain 0
  for {set i 0} {$i < $chains} {incr i} {
    if {[lindex $all_x [expr {($i + 1) * $total / $chains - 1}]] >= $mean_x} { set hclk_chain $i; break }
  }

  set start 0
  set report {}
  for {set i 0} {$i < $chains} {incr i} {
    set size [expr {($i + 1) * $total / $chains - $i * $total / $chains}]
    set head {}
    if {$i == $hclk_chain} {
      set head [lsort -integer -index 1 $hclk_flops]
      set size [expr {$size - [llength $head]}]
    }
    set stripe [lrange $clk_flops $start [expr {$start + $size - 1}]]
    incr start $size

    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    set body [concat $up $down]

    # A synchronizer's first stage must not end a chain, since its QN would then reach a port.
    # The last flop that is no first stage moves to the end. Swapping the last two instead
    # never ends when both are first stages, as in the CDC block's cluster of synchronizers.
    if {[regexp $first_stage_pattern [[lindex $body end 2] getName]]} {
      set last -1
      for {set k [expr {[llength $body] - 1}]} {$k >= 0} {incr k -1} {
        if {![regexp $first_stage_pattern [[lindex $body $k 2] getName]]} { set last $k; break }
      }
      if {$last < 0} { error "scan_stitch: chain $i holds only synchronizer first stages" }
      set body [concat [lreplace $body $last $last] [list [lindex $body $last]]]
    }

    set order [lmap flop [concat $head $body] {lindex $flop 2}]
    scan_connect_chain $block $db [$block findBTerm "scan_in\[$i\]"] [$block findBTerm "scan_out\[$i\]"] \
      $order [llength $head] $i
    lappend report [list $i [llength $order] [llength $head]]
  }
  return $report
}

proc scan_port_net {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  return $net
}

proc scan_connect_chain {block db in_port out_port order hclk_count index} {
  set previous [scan_port_net $block $in_port]
  set position 0
  foreach inst $order {
    if {$position == $hclk_count && $hclk_count > 0} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_$index]
      [$latch findITerm CLK] connect [[[lindex $order [expr {$hclk_count - 1}]] findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set net [odb::dbNet_create $block scan_lockup_${index}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[[lindex $order [expr {$hclk_count - 1}]] getLocation]
      $latch setPlacementStatus PLACED
      set previous $net
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_[$inst getName]]
      $output connect $previous
    }
    incr position
  }

  # The RTL ties the scan outputs low; the tie is dropped once the chain drives the port.
  set tie [$out_port getNet]
  if {$tie ne "NULL"} {
    $out_port disconnect
    if {[llength [$tie getITerms]] <= 1 && ![llength [$tie getBTerms]]} {
      foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie
    }
  }
  $out_port connect $previous
}
