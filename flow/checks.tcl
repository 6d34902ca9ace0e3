source flow/setup.tcl

# The final database unless another is named. The clock-tree database, which has no routes,
# serves as the bad case.
set database [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "final"}]
read_db $build/$database.odb
set ::clock_tree_built 1
read_flow_sdc
set_flow_rc
set block [ord::get_db_block]
set faults {}

# MACROS
# Placed and fixed inside the core, apart from each other.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend faults "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -report_file_name $build/reports/checks_placement.rpt} message]} {
  lappend faults "placement: $message"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr open_supplies
      if {$open_supplies <= 5} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/reports/checks_grid_$net.rpt} message]} {
    lappend faults "grid $net: $message"
  }
}

# ROUTES
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 5} { lappend faults "net [$net getName] has no wire" }
  }
}
set wiring [count_wiring_faults]
if {$wiring > 0} { lappend faults "the wiring check finds $wiring faults" }
check_routing_rules $build/reports/checks_drc.rpt
set markers 0
if {[file exists $build/reports/checks_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read [open $build/reports/checks_drc.rpt]]]]
}
if {$markers > 0} { lappend faults "the router's check finds $markers violations" }

# SLACK
# On extracted wires at both corners of every mode. A miss counts only if signoff/pending lacks it.
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] "\n"] {
    if {[regexp {^\s*(\S+)} $line -> key] && ![string match #* $key]} { lappend pending $key }
  }
}
extract_wires
foreach mode $flow_modes {
  foreach {kind corner library check} {setup slow SS max hold fast FF min} {
    set slack [worst_slack -$check -scene ${mode}_$corner]
    puts [format "checks: %s %s %s slack %.1f ps" $kind $mode $library $slack]
    if {$slack >= 0} continue
    set key "$design:slack:$kind/$mode/$library"
    set listed 0
    foreach entry $pending {
      if {[string match $entry $key]} { set listed 1 }
    }
    if {!$listed} { lappend faults [format "%s slack %.1f ps is not in signoff/pending" $key $slack] }
  }
}

foreach fault $faults {
  puts "checks: FAULT $fault"
}
puts "checks: [expr {[llength $faults] ? "FAIL" : "PASS"}], $unrouted unrouted nets, $markers router violations, $open_supplies open supply pins"
if {[llength $faults]} { exit 1 }
