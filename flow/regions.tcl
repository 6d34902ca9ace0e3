# TILE AND TLB REGIONS
# At eight threads the placer is not left to choose: each thread's registers, its copies of the
# request EA and the gates between them are held in a tile box beside the thread's two SLB
# macros, and the TLB's entry flops with their gates in the strip beside the stack and the rows
# under it. The placer closes a region to every other cell, so the boxes leave a strip along
# the west edge for the request and response registers and channels between the tiles, and
# the regions hold only for global placement (flow/place.tcl releases them).
set region_boxes {}
set region_patterns {}

# Tiles: column A west of the spine holds threads 0 to 3 from the top, column B the rest.
set west_strip 8.0
set tile_channel 1.08
foreach thread [lsort -integer [dict keys $threads]] {
  set column [expr {$thread / $tiles_per_column}]
  set tile [expr {$thread % $tiles_per_column}]
  set low_x [expr {$column == 0 ? $west_strip : $spine_x}]
  set high_x [expr {$column == 0 ? $spine_x : $band_width}]
  set top [expr {$core_height - $tile * $tile_height - ($tile > 0 ? $tile_channel : 0.0)}]
  set bottom [expr {$core_height - ($tile + 1) * $tile_height + ($tile < $tiles_per_column - 1 ? $tile_channel : 0.0)}]
  dict set region_boxes tile_$thread [list [list $low_x $bottom $high_x $top]]
  dict set region_patterns tile_$thread "^(g_thread\\\[$thread\\\]\\.|u_pipe\\.slb_lookup_valid\\\[$thread\\\])"
}
# The EA copies are one flat vector, thread after thread, four copies of EA[63:28] each.
set copy_bits [expr {4 * 36}]


# TLB: the strip between the thread band and the stack, and the rows under the stack.
set stack_bottom [expr {[lindex $row_y 2] - 1.08}]
dict set region_boxes tlb_entries [list \
  [list $band_width 0.0 $stack_x $core_height] \
  [list $stack_x 0.0 [expr {$stack_x + $stack_width}] $stack_bottom]]
dict set region_patterns tlb_entries {^u_tlb\.}

# MEMBERS
# Registers by name. A gate joins the region that holds more than half of the registers and
# gates next to it that already have a place, over a few rounds outward from the registers;
# nets of more than 32 pins (clocks, resets, enables, the EA broadcast) are not followed.
# Gates on a macro's pins join no region, so that the TLB's way compare stays in its channels.
set member {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set on_macro 0
  foreach iterm [expr {[string match SDFH* [$master getName]] ? {} : [$inst getITerms]}] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} { set on_macro 1 }
    }
  }
  if {$on_macro} {
    dict set member $inst top
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[string match SDFH* [$master getName]]} {
    dict set member $inst top
    if {[regexp {^u_pipe\.slb_lookup_ea\[([0-9]+)\]} $name -> bit]} {
      dict set member $inst tile_[expr {$bit / $copy_bits}]
      continue
    }
    dict for {region pattern} $region_patterns {
      if {[regexp $pattern $name]} {
        dict set member $inst $region
        break
      }
    }
  } else {
    lappend gates $inst
  }
}
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 32} continue
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} { lappend found $other_inst }
    }
  }
  return $found
}
set around {}
foreach inst $gates {
  dict set around $inst [neighbours $inst]
}
for {set round 0} {$round < 4} {incr round} {
  set placed_now {}
  foreach inst $gates {
    if {[dict exists $member $inst]} continue
    set votes {}
    set total 0
    foreach other [dict get $around $inst] {
      if {[dict exists $member $other]} {
        dict incr votes [dict get $member $other]
        incr total
      }
    }
    dict for {region count} $votes {
      if {2 * $count > $total} { lappend placed_now $inst $region }
    }
  }
  dict for {inst region} $placed_now { dict set member $inst $region }
}

# REGIONS
proc make_region {name boxes instances} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    set corners [lmap value $box {expr {round(($::margin + $value) * $dbu)}}]
    odb::dbBox_create $region {*}$corners
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances { $group addInst $inst }
}
set by_region {}
dict for {inst region} $member {
  if {$region ne "top"} { dict lappend by_region $region $inst }
}
dict for {region boxes} $region_boxes {
  if {![dict exists $by_region $region]} { error "regions: no register matches [dict get $region_patterns $region]" }
  set instances [dict get $by_region $region]
  set registers [llength [lsearch -all -glob [lmap inst $instances {[$inst getMaster] getName}] SDFH*]]
  make_region $region $boxes $instances
  puts [format "region %s: %d registers and %d gates in %s" $region $registers [expr {[llength $instances] - $registers}] \
    [join [lmap box $boxes {format "(%.1f %.1f %.1f %.1f)" {*}$box}] " "]]
}

# The bands for the reports of later stages.
odb::dbDoubleProperty_create $block thread_band_east [expr {$margin + $band_width}]
