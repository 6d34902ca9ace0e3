# SESSION
set design hron_mmu
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "hron_mmu"}]
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)
source tools/hooks/layout.tcl

# LEVEL SETTINGS
# Defaults of every level; a level may change them in flow/settings/LEVEL.tcl and its hold
# margins in flow/settings/LEVEL_hold.tcl. plan_level names the level whose outline, macros,
# regions and pins a layout takes. pins_from names a routed DEF whose pins a layout takes.
set plan_level $level
set scan_order location
set cts_hold_margin 15
set route_hold_margin 15
set eco_hold_margin 10
set hold_cells {}
set pins_from ""
foreach settings [list flow/settings/$level.tcl flow/settings/${level}_hold.tcl] {
  if {[file exists $settings]} { source $settings }
}

# Delay cells that a level's settings free for the repairs behind the tree, where the stages
# otherwise bar every weak cell.
proc free_hold_cells {} {
  if {[llength $::hold_cells]} {
    unset_dont_use $::hold_cells
  }
}

# LIBRARIES
# Setup is repaired at SS and hold at FF; the SRAMs have one typical view, used in both. The
# hand-off views load one corner a session.
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
set processes {slow SS typical TT fast FF}
define_corners {*}$flow_corners
set corner_libraries {}
foreach corner $flow_corners {
  set process [dict get $processes $corner]
  foreach vt {L R SL} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.lib.gz
      read_liberty -corner $corner $file
      dict lappend corner_libraries $corner $file
    }
    set file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    read_liberty -corner $corner $file
    dict lappend corner_libraries $corner $file
  }
}
foreach macro {fakeram_256x64 fakeram_32x46} {
  foreach corner $flow_corners {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    dict lappend corner_libraries $corner $platform/lib/NLDM/$macro.lib
  }
}

proc read_flow_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram_256x64.lef
  read_lef $::platform/lef/fakeram_32x46.lef
}

# MODES
# Every mode that sign-off times is loaded, each at the slow and the fast corner, so that one
# repair serves all three: the bist arm of the collars and the shift paths, where both clocks
# run in phase and the crossings get a hold check, are seen by no single mode.
set flow_modes $::env(FLOW_MODES)
proc read_flow_sdc {} {
  foreach mode $::flow_modes {
    read_sdc -mode $mode constraints/$mode.sdc
  }
  if {![info exists ::flow_scenes]} {
    foreach mode $::flow_modes {
      foreach corner $::flow_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libraries $corner]
        lappend ::flow_scenes ${mode}_$corner
      }
    }
  }
  if {[info exists ::clock_tree_built]} {
    foreach mode $::flow_modes {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::flow_modes 0]
}

# Wires estimated with the platform's correlated values and the extraction rules, so that
# estimates foretell the extraction; clock wires on M5, where the tree is routed.
proc set_flow_rc {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  read_extraction_rules $::platform/rcx_patterns.rules
}

# Setup at the slow corner and hold at the fast one, for each mode; the summary line takes the
# worst of the modes.
proc report_stage {stage} {
  set setup_rpt [open $::build/reports/${stage}_setup.rpt w]
  set hold_rpt [open $::build/reports/${stage}_hold.rpt w]
  close $setup_rpt
  close $hold_rpt
  set wns 1e9
  set tns 0.0
  set hold 1e9
  set modes {}
  foreach mode $::flow_modes {
    report_checks -scenes ${mode}_slow -path_delay max -group_path_count 20 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $::build/reports/${stage}_setup.rpt
    report_checks -scenes ${mode}_fast -path_delay min -group_path_count 10 -digits 1 >> $::build/reports/${stage}_hold.rpt
    set mode_wns [worst_slack -max -scene ${mode}_slow]
    set mode_tns [total_negative_slack -max -scene ${mode}_slow]
    set mode_hold [worst_slack -min -scene ${mode}_fast]
    set wns [expr {min($wns, $mode_wns)}]
    set tns [expr {min($tns, $mode_tns)}]
    set hold [expr {min($hold, $mode_hold)}]
    lappend modes [format "%s %.1f/%.1f/%.1f" $mode $mode_wns $mode_tns $mode_hold]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[string match *_SL $name]} { incr slvt }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * [$core dy] / double($dbu) / $dbu)}]
  set line [format "%s wns %.1f tns %.1f hold_wns %.1f cells %d area %.0f utilization %.1f slvt %.1f modes %s" $stage \
    $wns $tns $hold $cells $area $utilization [expr {100.0 * $slvt / max($cells, 1)}] [join $modes ", "]]
  puts $line
  set out [open $::build/reports/${stage}_summary.txt w]
  puts $out $line
  close $out
}

file mkdir $build/reports
