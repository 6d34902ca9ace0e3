source flow/setup.tcl
source flow/scan.tcl

read_db $::env(FLOW_ECO_START)
set ::clock_tree_built 1
read_flow_sdc
set_flow_rc
set_dont_use {*DFF* *SDFL* *ICG* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(FLOW_ECO_PREFIX)
source $::env(FLOW_ECO_CONES)
set touched [dict create]
set added {}
set removed {}

set fresh [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
    dict set ::fresh [$net getName] $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "functional_eco: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Fill comes out first, so that the new cells find free sites; it is put back where it fits.
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "functional_eco: [llength $fillers] fill cells taken out"

# Place and width of every cell of the start, to find what the ECO changed.
set footprints [dict create]
foreach inst [$block getInsts] {
  dict set footprints [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getWidth]]
}

global_route -start_incremental

# REGISTERS OF THE DATABASE BY NAME
# Synthesis names a register after the RTL and appends its kind after a dollar sign.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
  }
}

# NEW REGISTERS
# Each becomes the scan twin of the flop that synthesis gave it, under the same name.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach name [dict get $cones added] {
  set entry [dict get $cones registers $name]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [dict get $entry cell] -> drive vt]} {
    error "functional_eco: $name is a [dict get $entry cell], which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [dict get $entry instance]]
  connect $inst SE $scan_enable
  dict set registers $name $inst
  lappend added $inst
}

# NETS OF THE COPIED CONES
# A cone ends at a register, a macro, a port or a net of the release that has the function it
# needs. An input port is taken after its port buffer.
proc start_net {start} {
  set block [ord::get_db_block]
  if {[dict exists $start net]} {
    set net [$block findNet [dict get $start net]]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} [dict get $start net]]] }
    if {$net eq "NULL"} { error "functional_eco: net [dict get $start net] of the release is not in the database" }
    return $net
  }
  if {[dict exists $start port]} {
    set net [[$block findBTerm [dict get $start port]] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
  }
  if {[dict exists $::registers [dict get $start register]]} {
    set inst [dict get $::registers [dict get $start register]]
  } else {
    set inst [$block findInst [string map {[ \\[ ] \\]} [dict get $start instance]]]
  }
  if {$inst eq "NULL"} { error "functional_eco: start point [dict get $start instance] is not in the database" }
  set iterm [$inst findITerm [dict get $start pin]]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm [string map {[ \\[ ] \\]} [dict get $start pin]]] }
  if {$iterm eq "NULL"} { error "functional_eco: [$inst getName] has no pin [dict get $start pin]" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${::prefix}_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_[dict get $start pin]]
    $iterm connect $net
    touch $net
  }
  return $net
}

set nets [dict create]
proc eco_net {name} {
  if {[dict exists $::nets $name]} { return [dict get $::nets $name] }
  if {[dict exists $::cones starts $name]} {
    set net [start_net [dict get $::cones starts $name]]
  } else {
    set net [odb::dbNet_create $::block ${::prefix}_net[regsub -all {[^A-Za-z0-9_]} $name _]]
  }
  dict set ::nets $name $net
  return $net
}

# COPY OF THE CONES
set copied [dict create]
foreach name [concat [dict get $cones changed] [dict get $cones added]] {
  foreach cell [dict get $cones registers $name cone] {
    set cell_name [dict get $cell name]
    if {[dict exists $copied $cell_name]} continue
    set master [$db findMaster [dict get $cell cell]]
    if {$master eq "NULL"} { error "functional_eco: no master [dict get $cell cell]" }
    set inst [odb::dbInst_create $block $master ${prefix}[regsub -all {[^A-Za-z0-9_]} $cell_name _]]
    dict for {pin net} [dict get $cell pins] {
      connect $inst $pin [eco_net $net]
    }
    dict set copied $cell_name $inst
    lappend added $inst
  }
}

# OLD CONES
# The changed registers take their new D; what drove the old one and now drives nothing is removed.
# Old cones share gates, so a net may come up again after its removal.
proc sweep {net} {
  set ::destroyed [dict create]
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $::destroyed $net]} continue
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[is_register $driver] || [$driver isBlock] || [string match ICG* $master] || [string match DLL* $master]} continue
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set live 1 }
    }
    if {$live} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet]
        touch [$iterm getNet]
      }
    }
    lappend ::removed [list [$driver getName] $master]
    dict unset ::touched [$net getName]
    dict unset ::fresh [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    dict set ::destroyed $net 1
  }
}

foreach name [concat [dict get $cones changed] [dict get $cones added]] {
  set entry [dict get $cones registers $name]
  set inst [dict get $registers $name]
  set old [[$inst findITerm D] getNet]
  connect $inst D [eco_net [dict get $entry pins D]]
  if {[dict exists $entry pins QN]} {
    if {[[$inst findITerm QN] getNet] eq "NULL"} { connect $inst QN [eco_net [dict get $entry pins QN]] }
  }
  if {$old ne "NULL" && [lsearch [dict get $cones changed] $name] >= 0} { sweep $old }
}
puts "functional_eco: [llength $added] cells added, [llength $removed] removed"
foreach item $removed { puts "functional_eco: removed [lindex $item 0] ([lindex $item 1])" }

# PLACEMENT
# Each new gate starts at the mean of the cells that it connects to, new ones included, and a
# new flop at the mean of its fan-in, so that it stays in its own clock's region. All are then
# legalized into free sites with every other cell held where it is.
set positions [dict create]
foreach inst $added {
  set x 0; set y 0; set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[is_register $inst] && ![$iterm isInputSignal]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [lsearch $added $neighbour] >= 0} continue
      lassign [$neighbour getLocation] nx ny
      incr x $nx; incr y $ny; incr count
    }
  }
  if {$count} { dict set positions [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]] }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set x 0; set y 0; set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[is_register $inst] && ![$iterm isInputSignal]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch $added $neighbour] >= 0} {
          if {![dict exists $positions [$neighbour getName]]} continue
          lassign [dict get $positions [$neighbour getName]] nx ny
        } else {
          lassign [$neighbour getLocation] nx ny
        }
        set x [expr {$x + $nx}]; set y [expr {$y + $ny}]; incr count
      }
    }
    if {$count} { dict set positions [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]] }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[lsearch $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
foreach inst $added {
  $inst setLocation {*}[dict get $positions [$inst getName]]
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# CLOCKS OF THE NEW REGISTERS
# A new flop hangs on the nearest leaf of the tree of its own clock that no clock gate drives.
proc leaf_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves [dict create]
foreach net [$block getNets] {
  if {![string match clknet_leaf* [$net getName]]} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr sinks }
  }
  if {$driver eq ""} continue
  set root [leaf_root $net]
  if {$root eq ""} continue
  dict lappend leaves $root [list $net $driver $sinks]
}
set leaf_of [dict create]
foreach name [dict get $cones added] {
  set inst [dict get $registers $name]
  set clock [dict get $cones registers $name pins CLK]
  lassign [$inst getLocation] x y
  set best ""
  set distance 1e18
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net driver sinks
    lassign [$driver getLocation] dx dy
    set d [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$d < $distance} { set distance $d; set best $net }
  }
  if {$best eq ""} { error "functional_eco: no leaf of $clock for $name" }
  connect $inst CLK $best
  dict set leaf_of $name $best
  puts [format "functional_eco: clock of %s from %s, %.1f um away" $name [$best getName] [expr {$distance / 1000.0}]]
}

# SCAN
# A new flop goes into the chain of the nearest flop of its clock, right behind it. Chains are
# then balanced again by moving the last flop of a long chain to the end of its nearest short one.
# Where the layout's chains walk the tree leaf by leaf (scan_order leaves), the new flop goes
# behind the nearest flop of its own leaf, and a flop passes from the end of chain i to the head
# of chain i + 1 or back, because only those ends lie next to each other (the head being the
# first clk flop, behind the lockup latch on the chain that holds the hclk part).
# The link from a scan output to the next scan input may pass hold buffers and the inverter
# pairs of the repair. follow returns the
# next flop's SI or latch's D pin, or the load that leads to the scan output port.
proc follow {net} {
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {([is_register $inst] && $pin eq "SI") || ([string match DLL* [[$inst getMaster] getName]] && $pin eq "D")} {
        return [list next $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list end $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      foreach bterm [$output getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list end $iterm] }
      }
      lappend work $output
    }
  }
  return {}
}

proc scan_output {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} { return [$inst findITerm Q] }
  return [$inst findITerm QN]
}

proc read_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set i 0} {$i < 16} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set order {}
    while {1} {
      lassign [follow $net] kind iterm
      if {$kind ne "next"} break
      set inst [$iterm getInst]
      lappend order $inst
      set net [[scan_output $inst] getNet]
    }
    lappend chains $order
  }
  return $chains
}

proc flop_count {chain} {
  return [llength [lsearch -all -inline -not -glob [lmap inst $chain {[$inst getMaster] getName}] DLL*]]
}

# Puts a load that hangs on one net onto another.
proc move_load {load net} {
  if {[string match *dbBTerm* $load]} {
    touch [$load getNet]
    $load disconnect
    $load connect $net
    touch $net
  } else {
    connect [$load getInst] [[$load getMTerm] getName] $net
  }
}

set chains [read_chains]
set before [lmap chain $chains {flop_count $chain}]
puts "functional_eco: chains before [join $before { }]"
set first_stage {u_sync_\w+\.first|u_reset_sync\w*\.first|\.sync_first}
foreach name [dict get $cones added] {
  set inst [dict get $registers $name]
  set clock [dict get $cones registers $name pins CLK]
  lassign [$inst getLocation] x y
  set best ""
  set distance 1e18
  set leaf [dict get $leaf_of $name]
  foreach chain $chains {
    foreach flop $chain {
      if {![is_register $flop] || $flop eq $inst} continue
      if {[leaf_root [[$flop findITerm CLK] getNet]] ne $clock} continue
      if {$scan_order eq "leaves" && [[$flop findITerm CLK] getNet] ne $leaf} continue
      lassign [$flop getLocation] fx fy
      set d [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$d < $distance} { set distance $d; set best $flop }
    }
  }
  if {$best eq ""} { error "functional_eco: no chain flop of $clock for $name" }
  lassign [follow [[$best findITerm QN] getNet]] kind load
  if {$kind eq ""} { error "functional_eco: [$best getName] leads to no scan input" }
  set link [$load getNet]
  move_load $load [[$inst findITerm QN] getNet]
  connect $inst SI $link
  puts [format "functional_eco: %s behind %s on the scan chain" $name [$best getName]]
  set chains [read_chains]
}

proc move_last {from to} {
  set chains [read_chains]
  set last [lindex $chains $from end]
  set previous [lindex $chains $from end-1]
  if {[regexp $::first_stage [$previous getName]]} { error "functional_eco: chain $from would end on [$previous getName]" }
  set link [[$last findITerm SI] getNet]
  lassign [follow [[$last findITerm QN] getNet]] kind end
  move_load $end $link
  set target [lindex $chains $to end]
  lassign [follow [[$target findITerm QN] getNet]] kind target_end
  set target_link [$target_end getNet]
  move_load $target_end [[$last findITerm QN] getNet]
  connect $last SI $target_link
  puts "functional_eco: [$last getName] moved from the end of chain $from to the end of chain $to"
}

proc clock_of {inst} {
  return [leaf_root [[$inst findITerm CLK] getNet]]
}

# The head of a chain is its first clk flop: on the chain that holds the hclk part, the one
# behind the lockup latch, which lies where the chain before it ends.
proc chain_head {chain} {
  set index 0
  foreach inst $chain {
    incr index
    if {[string match DLL* [[$inst getMaster] getName]]} { return [lindex $chain $index] }
  }
  return [lindex $chain 0]
}

# The head of chain from becomes the last flop of chain to = from - 1.
proc move_first {from to} {
  set chains [read_chains]
  set first [chain_head [lindex $chains $from]]
  if {[regexp $::first_stage [$first getName]]} { error "functional_eco: chain $to would end on [$first getName]" }
  set target [lindex $chains $to end]
  if {[clock_of $first] ne [clock_of $target]} { error "functional_eco: [$first getName] would follow a flop of another clock" }
  set head [[$first findITerm SI] getNet]
  lassign [follow [[$first findITerm QN] getNet]] kind next
  if {$kind ne "next"} { error "functional_eco: chain $from holds one flop" }
  move_load $next $head
  lassign [follow [[$target findITerm QN] getNet]] kind target_end
  set target_link [$target_end getNet]
  move_load $target_end [[$first findITerm QN] getNet]
  connect $first SI $target_link
  puts "functional_eco: [$first getName] moved from the head of chain $from to the end of chain $to"
}

# The last flop of chain from = to - 1 becomes the head of chain to.
proc move_to_head {from to} {
  set chains [read_chains]
  set last [lindex $chains $from end]
  set previous [lindex $chains $from end-1]
  if {[regexp $::first_stage [$previous getName]]} { error "functional_eco: chain $from would end on [$previous getName]" }
  set first [chain_head [lindex $chains $to]]
  if {[clock_of $first] ne [clock_of $last]} { error "functional_eco: [$last getName] would lead a chain of another clock" }
  set link [[$last findITerm SI] getNet]
  lassign [follow [[$last findITerm QN] getNet]] kind end
  move_load $end $link
  set head [[$first findITerm SI] getNet]
  connect $first SI [[$last findITerm QN] getNet]
  connect $last SI $head
  puts "functional_eco: [$last getName] moved from the end of chain $from to the head of chain $to"
}

proc pass_on {from to} {
  if {$::scan_order ne "leaves"} {
    move_last $from $to
  } elseif {$to == $from + 1} {
    move_to_head $from $to
  } else {
    move_first $from $to
  }
}

while {1} {
  set counts [lmap chain [read_chains] {flop_count $chain}]
  set longest [lindex [lsort -integer -decreasing $counts] 0]
  set shortest [lindex [lsort -integer $counts] 0]
  if {$longest - $shortest <= 1} break
  set from [lsearch $counts $longest]
  set to -1
  for {set step 1} {$step < 16 && $to < 0} {incr step} {
    foreach candidate [list [expr {$from - $step}] [expr {$from + $step}]] {
      if {$candidate >= 0 && $candidate < 16 && [lindex $counts $candidate] == $shortest} { set to $candidate; break }
    }
  }
  # A chain between them passes the flop on, so that every move is to a neighbour.
  set direction [expr {$to > $from ? 1 : -1}]
  for {set chain $from} {$chain != $to} {incr chain $direction} {
    pass_on $chain [expr {$chain + $direction}]
  }
}
set after [lmap chain [read_chains] {flop_count $chain}]
puts "functional_eco: chains after [join $after { }]"
set report [open $build/reports/scan_chains.txt w]
set index 0
foreach chain [read_chains] {
  set hclk 0
  foreach flop $chain {
    if {[is_register $flop] && [leaf_root [[$flop findITerm CLK] getNet]] eq "hclk"} { incr hclk }
  }
  puts $report "chain $index [flop_count $chain] $hclk"
  incr index
}
close $report

# ROUTING OF THE CHANGED NETS
# Every net whose pins changed loses its wires and is routed again.
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/${prefix}_route_drc.rpt
puts "functional_eco: $rerouted nets rerouted"
extract_wires
report_stage ${prefix}_routed

# REPAIR OF THE CHANGED PATHS
# The release met every mode and corner, so only paths through the changed nets can fail. A
# general repair would rework the whole block, so each round takes the endpoints under margin
# in every scene, gives a hold miss a buffer in front of its endpoint, sizes up the ECO's own
# cells on a setup miss or a broken limit, and routes what it changed. A miss on a path that no
# changed net carries stops the stage.
set hold_margin [expr {[info exists ::env(FLOW_ECO_HOLD_MARGIN)] ? $::env(FLOW_ECO_HOLD_MARGIN) : 5.0}]
set setup_margin [expr {[info exists ::env(FLOW_ECO_SETUP_MARGIN)] ? $::env(FLOW_ECO_SETUP_MARGIN) : 5.0}]
set hold_cell BUFx2_ASAP7_75t_R

proc changed_inst {inst} {
  return [expr {[lsearch -exact $::added $inst] >= 0}]
}

# The database net and instance of each pin on a path.
proc path_objects {path} {
  set objects {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set name [get_full_name $pin]
    set inst ""
    if {[string first / $name] >= 0} { set inst [sta::sta_to_db_inst [$pin instance]] }
    lappend objects [list $name $net $inst]
  }
  return $objects
}

proc on_changed_path {path} {
  foreach object [path_objects $path] {
    lassign $object pin net inst
    if {$net ne "NULL" && [dict exists $::touched [$net getName]]} { return 1 }
    if {$inst ne "" && [changed_inst $inst]} { return 1 }
  }
  return 0
}

proc misses {} {
  set found {}
  foreach mode $::flow_modes {
    foreach {kind scene margin} [list max ${mode}_slow $::setup_margin min ${mode}_fast $::hold_margin] {
      foreach path [find_timing_paths -path_delay $kind -scenes $scene -slack_max $margin \
          -group_path_count 200 -endpoint_path_count 1] {
        lappend found [list $kind $scene $path]
      }
    }
  }
  return $found
}

proc next_size {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*x)(\d+)(_ASAP7_75t_\w+)$} $name -> head drive tail]} { return "" }
  foreach larger {2 3 4 5 6 8 10 12 16} {
    if {$larger <= $drive} continue
    set master [$::db findMaster $head$larger$tail]
    if {$master ne "NULL"} { return $master }
  }
  return ""
}

# Nets of the ECO that break a slew or load limit in some scene.
proc broken_limits {} {
  set report $::build/reports/${::prefix}_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set found {}
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s} $line -> pin]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    if {$net eq "NULL"} continue
    if {![dict exists $::touched [$net getName]]} {
      error "functional_eco: limit broken at $pin on a net that the ECO did not change"
    }
    if {[lsearch -exact $found $net] < 0} { lappend found $net }
  }
  close $in
  return $found
}

set inserted 0
set resized 0
for {set round 1} {$round <= 4} {incr round} {
  set work [misses]
  set limits [broken_limits]
  puts "functional_eco: repair round $round, [llength $work] endpoints under margin, [llength $limits] limits broken"
  if {![llength $work] && ![llength $limits]} break
  if {$round == 4} { puts "functional_eco: repair left [llength $work] endpoints and [llength $limits] limits"; break }

  global_route -start_incremental
  set fresh [dict create]
  set buffered [dict create]
  set sized [dict create]
  foreach item $work {
    lassign $item kind scene path
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts [format "functional_eco: %s miss %.1f ps at %s in %s" [expr {$kind eq "min" ? "hold" : "setup"}] $slack $endpoint $scene]
    if {![on_changed_path $path]} { error "functional_eco: $endpoint misses in $scene on a path that the ECO did not change" }
    if {$kind eq "min"} {
      if {[dict exists $buffered $endpoint]} continue
      dict set buffered $endpoint 1
      set pin [get_pins $endpoint]
      set location [sta::sta_to_db_pin $pin]
      lassign [[$location getInst] getLocation] x y
      set old [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name ${prefix}_hold -net_name ${prefix}_hold_net]
      set buffer [expr {[string match _*_p_dbInst $buffer] ? $buffer : [sta::sta_to_db_inst $buffer]}]
      lappend added $buffer
      touch $old
      touch [[$buffer findITerm Y] getNet]
      incr inserted
    } else {
      foreach object [path_objects $path] {
        lassign $object pin net inst
        if {$inst eq "" || ![changed_inst $inst] || [is_register $inst] || [dict exists $sized [$inst getName]]} continue
        set master [next_size $inst]
        if {$master eq ""} continue
        dict set sized [$inst getName] 1
        replace_cell [get_cells [$inst getName]] [$master getName]
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        incr resized
      }
    }
  }
  # A limit is mended by a larger driver of the ECO's own, else by a buffer amid the loads.
  foreach net $limits {
    set driver ""
    set x 0; set y 0; set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      lassign [[$iterm getInst] getLocation] lx ly
      incr x $lx; incr y $ly
      lappend loads [sta::db_to_sta_pin $iterm]
    }
    if {$driver ne "" && [changed_inst $driver] && ![dict exists $sized [$driver getName]]} {
      set master [next_size $driver]
      if {$master ne ""} {
        dict set sized [$driver getName] 1
        replace_cell [get_cells [$driver getName]] [$master getName]
        foreach iterm [$driver getITerms] { touch [$iterm getNet] }
        puts "functional_eco: [$driver getName] sized to [$master getName] for the limits of [$net getName]"
        incr resized
        continue
      }
    }
    set count [llength $loads]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [sta::db_to_sta_net $net] -load_pins $loads \
      -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]] \
      -buffer_name ${prefix}_limit -net_name ${prefix}_limit_net]
    set buffer [expr {[string match _*_p_dbInst $buffer] ? $buffer : [sta::sta_to_db_inst $buffer]}]
    lappend added $buffer
    touch $net
    touch [[$buffer findITerm Y] getNet]
    puts "functional_eco: [$buffer getName] drives the $count loads of [$net getName]"
    incr inserted
  }

  # Only the new and resized cells may move.
  set held {}
  foreach inst [$block getInsts] {
    if {[changed_inst $inst] || [dict exists $sized [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  dict for {name net} $fresh {
    if {[catch {$net getWire} wire]} continue
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/${prefix}_repair_drc.rpt
  extract_wires
}
puts "functional_eco: repair inserted $inserted buffers and resized $resized cells"
report_stage ${prefix}_repaired

check_routing_rules $build/reports/${prefix}_drc.rpt
count_wiring_faults

# FILL
# The release's fill goes back wherever no new, moved or resized cell now stands; the gaps that
# are left are filled anew.
set changed_boxes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $footprints $name] && [dict get $footprints $name] eq [list {*}[$inst getLocation] [$master getWidth]]} continue
  set box [$inst getBBox]
  dict lappend changed_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[$db findMaster $master] getWidth]
  set free 1
  if {[dict exists $changed_boxes $y]} {
    foreach span [dict get $changed_boxes $y] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} { set free 0; break }
    }
  }
  if {!$free} { lappend dropped $name; continue }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "functional_eco: $restored fill cells restored, [llength $dropped] gave way"
set out [open $build/reports/${prefix}_fill_removed.txt w]
puts $out [join $dropped "\n"]
close $out
filler_placement -prefix ${prefix}_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# FIGURES
set out [open $build/reports/${prefix}_changes.txt w]
foreach inst $added {
  puts $out "added [$inst getName] [[$inst getMaster] getName]"
}
foreach item $removed {
  puts $out "removed [lindex $item 0] [lindex $item 1]"
}
dict for {name net} $touched {
  puts $out "rerouted $name"
}
close $out
extract_wires
report_stage $prefix

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
