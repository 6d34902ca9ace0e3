# TILE AND TLB REGIONS
# At eight threads the placer is not left to choose: each thread's registers and its copies of
# the request EA are held in a tile box beside the thread's two SLB macros, and the TLB's entry
# flops in the strip beside the stack and the rows under it. Logic without a register follows
# its wires; clock and repair buffers join no region.
proc region_of_registers {name boxes pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    set corners [lmap value $box {expr {round(($::margin + $value) * $dbu)}}]
    odb::dbBox_create $region {*}$corners
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} { error "regions: no register matches $pattern" }
  puts [format "region %s: %d registers in %s" $name $count [join [lmap box $boxes {format "(%.1f %.1f %.1f %.1f)" {*}$box}] " "]]
}

# Tiles: column A west of the spine holds threads 0 to 3 from the top, column B the rest.
foreach thread [lsort -integer [dict keys $threads]] {
  set column [expr {$thread / $tiles_per_column}]
  set tile [expr {$thread % $tiles_per_column}]
  set low_x [expr {$column == 0 ? 0.0 : $spine_x}]
  set high_x [expr {$column == 0 ? $spine_x : $band_width}]
  set top [expr {$core_height - $tile * $tile_height}]
  region_of_registers tile_$thread [list [list $low_x [expr {$top - $tile_height}] $high_x $top]] \
    "^(g_thread\\\[$thread\\\]\\.|u_pipe\\.slb_lookup_(ea|valid)\\\[$thread\\\])"
}

# TLB: the strip between the thread band and the stack, and the rows under the stack.
set stack_bottom [expr {[lindex $row_y 2] - 1.08}]
region_of_registers tlb_entries [list \
  [list $band_width 0.0 $stack_x $core_height] \
  [list $stack_x 0.0 [expr {$stack_x + $stack_width}] $stack_bottom]] {^u_tlb\.}
