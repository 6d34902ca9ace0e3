# SESSION
set design hron_mmu
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# Setup is repaired at SS and hold at FF; the SRAMs have one typical view, used in both.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_32x46.lib
}

proc read_flow_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram_256x64.lef
  read_lef $::platform/lef/fakeram_32x46.lef
}

# The constraints of one mode, as sign-off reads them; read again behind the clock tree.
proc read_flow_sdc {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
}

# Wires estimated with the platform's correlated values; clock wires on M5, where the tree is routed.
proc set_flow_rc {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc report_stage {stage} {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::build/reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $::build/reports/${stage}_hold.rpt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * [$core dy] / double($dbu) / $dbu)}]
  set line [format "%s wns %.1f tns %.1f hold_wns %.1f cells %d area %.0f utilization %.1f" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $cells $area $utilization]
  puts $line
  set out [open $::build/reports/${stage}_summary.txt w]
  puts $out $line
  close $out
}

file mkdir $build/reports
