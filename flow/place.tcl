source flow/setup.tcl
source flow/scan.tcl

read_db $build/floorplan.odb
read_flow_sdc
set_flow_rc
set_routing_layers -signal M2-M7 -clock M2-M7
# Repair may size the scan flops (SDFH) but swaps in no other sequential cell. An EA copy
# drives eight comparators and its scan successor, which SDFHx1 did with a 150 ps slew at SS.
set_dont_use {*DFF* *SDFL* *ICG* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# DENSITY BY BAND
# Bands between the core's west edge, the first and last large macro, and the east edge.
proc report_bands {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set west [$core xMax]
  set east [$core xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set box [$inst getBBox]
      set west [expr {min($west, [$box xMin])}]
      set east [expr {max($east, [$box xMax])}]
    }
  }
  set band_property [odb::dbDoubleProperty_find $block thread_band_east]
  if {$band_property ne "NULL"} {
    set band_east [expr {round([$band_property getValue] * $dbu)}]
    set bands [list thread [$core xMin] $band_east tlb_strip $band_east $west macros $west $east east_strip $east [$core xMax]]
  } else {
    set bands [list thread [$core xMin] $west macros $west $east east_strip $east [$core xMax]]
  }
  set out [open $file w]
  foreach {band low high} $bands {
    set rows 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set width [expr {min($high, [$box xMax]) - max($low, [$box xMin])}]
      if {$width > 0} { set rows [expr {$rows + double($width) * [$box dy]}] }
    }
    set cells 0.0
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set box [$inst getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$middle >= $low && $middle < $high} {
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        incr count
      }
    }
    set line [format "%-10s x %7.2f to %7.2f um  cells %6d  density %5.1f%%" $band \
      [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] $count [expr {100.0 * $cells / max($rows, 1.0)}]]
    puts $line
    puts $out $line
  }
  close $out
}
# GLOBAL PLACEMENT
# A uniform target of 70% keeps the thread band, which holds most of the cells, at or under it.
global_placement -timing_driven -density 0.70
report_bands $build/reports/place_bands_global.txt

# The tile and TLB regions have done their work once the cells are spread: released, they let
# the clock tree and repair put buffers beside the cells that they drive.
set block [ord::get_db_block]
if {[llength [$block getRegions]]} {
  write_def $build/place_global.def
  foreach group [$block getGroups] { odb::dbGroup_destroy $group }
  foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}

# SCAN STITCH
# Sixteen chains by location; a synchronizer's first stage is the flop named "first".
set chains [scan_stitch 16 {[.]first[$]}]
set report [open $build/reports/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index flops hclk_flops
  puts "scan chain $index: $flops flops, $hclk_flops of them on hclk"
  puts $report "chain $index $flops $hclk_flops"
}
close $report
global_connect

# PORT BUFFERS
# Every port that switches meets a buffer first; clock and constant ports are left out.
buffer_ports

# REPAIR
# scan_en and test_mode are constant in every mode, so the timer reads no slew on their trees
# and they are buffered by request. A quarter of each slew limit is kept in hand: repaired to
# the limit itself, the routed scan_en tree read up to 0.365 ns against 0.32 at sign-off.
estimate_parasitics -placement
repair_design_on_case_ports 25
repair_timing -setup
detailed_placement
check_placement

report_bands $build/reports/place_bands_legal.txt

report_stage place
write_db $build/place.odb
write_def $build/place.def
