set design $::env(VIEWS_TOP)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set platform $::env(PLATFORM_DIR)
set faults 0

proc fault {message} {
  incr ::faults
  puts "views_check: FAULT $::corner: $message"
}

# The messages that a command prints, with the error that stopped it, if any.
proc messages {command} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 $command} message]
  set text [utl::teeStringEnd]
  if {$failed} { append text "\n\[ERROR\] $message" }
  return $text
}

# The first value of a clock pin's max_clock_tree_path table in a model's text.
proc clock_tree_path {path clock} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock\")" $text]
  if {$start >= 0} { set start [string first "timing_type : max_clock_tree_path;" $text $start] }
  if {$start >= 0} { set start [string first "values(\"" $text $start] }
  if {$start < 0 || [scan [string range $text [expr {$start + 8}] end] %f value] != 1} { return "" }
  return $value
}

# Names of one table, {name direction ...}, that the other lacks, and those whose directions differ.
proc compare_pins {own other} {
  set missing {}
  set turned {}
  dict for {name direction} $own {
    if {![dict exists $other $name]} {
      lappend missing $name
    } elseif {[dict get $other $name] ne $direction} {
      lappend turned $name
    }
  }
  return [list $missing $turned]
}

# NETLIST
# The reader's own libraries of the corner, then the final netlist.
set process [dict get {slow SS typical TT fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_32x46.lef
set libraries {}
foreach vt {L R SL} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.lib.gz
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_32x46.lib
foreach library $libraries {
  read_liberty $library
}
read_verilog $views/$design.v
link_design $design
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
puts "views_check: $corner netlist $design, [llength [get_cells *]] instances, [dict size $ports] ports"

# TIMING MODEL
# Read before any mode exists, since the reader wants a scene for a library once there are several.
set model $views/${design}_$corner.lib
set text [messages [list read_liberty $model]]
if {[regexp -line {^\[ERROR\].*} $text line]} { fault "Liberty: $line" }
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  fault "Liberty: [llength $cells] cells named $design"
} else {
  set cell [lindex $cells 0]
  set library [[$cell liberty_library] name]
  if {$library ne "${design}_$corner"} { fault "Liberty: the file holds library $library, not ${design}_$corner" }
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} { dict set pins [$pin name] [get_property $pin direction] }
  }
  lassign [compare_pins $ports $pins] missing turned
  lassign [compare_pins $pins $ports] extra
  if {[llength $missing]} { fault "Liberty: [llength $missing] ports of the netlist are no pins, first [lindex $missing 0]" }
  if {[llength $extra]} { fault "Liberty: [llength $extra] pins are no ports of the netlist, first [lindex $extra 0]" }
  if {[llength $turned]} { fault "Liberty: [llength $turned] pins have another direction, first [lindex $turned 0]" }
  set roles {}
  set timed {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
    dict set timed [[$arcs to] name] 1
  }
  lassign [compare_pins $pins $timed] untimed
  puts "views_check: $corner Liberty $library, [dict size $pins] pins, arcs [join [lmap {role count} $roles { list $count $role }] {, }], [llength $untimed] pins without arcs ([lrange $untimed 0 9])"

  # The model's nominal corner is that of the kit's libraries at the same process.
  set channel [open [lindex $libraries 0] rb]
  if {[string match *.gz [lindex $libraries 0]]} { zlib push gunzip $channel }
  set header [read $channel 20000]
  close $channel
  set channel [open $model]
  set own [read $channel 20000]
  close $channel
  foreach key {nom_voltage nom_temperature} {
    regexp "$key\\s*:\\s*(-?\[0-9.\]+)" $header -> kit
    if {![regexp "$key\\s*:\\s*(-?\[0-9.\]+)" $own -> value] || $value != $kit} {
      fault "Liberty: $key is [expr {[info exists value] ? $value : "missing"}], the kit's $process libraries have $kit"
    }
    unset -nocomplain value
  }
}

# Clock insertion falls from the slow model to the fast one; a model written with several corners
# loaded takes the slow figures.
if {$corner eq "typical"} {
  set insertions {}
  foreach other {slow typical fast} {
    lappend insertions [clock_tree_path $views/${design}_$other.lib clk]
  }
  puts "views_check: $corner clk tree path at the first slew, slow typical fast: [join $insertions { }] ps"
  lassign $insertions slow typical fast
  if {"" in $insertions || !($slow > $typical && $typical > $fast)} {
    fault "Liberty: clk tree paths $insertions ps do not fall from slow to fast"
  }
}

# MODE CONSTRAINTS
# Each mode's SDC against the final netlist: it may source nothing, name no file of this machine,
# and match every object that it names.
foreach mode {func shift bist} {
  set path $views/sdc/$mode.sdc
  if {![file exists $path]} {
    fault "SDC $mode: $path is missing"
    continue
  }
  set channel [open $path]
  set sdc [read $channel]
  close $channel
  foreach line [regexp -all -inline -line {^\s*source\s.*$} $sdc] { fault "SDC $mode: sources a file: [string trim $line]" }
  foreach line [regexp -all -inline -line {^[^#]*(?:^|[\s\{\"])/[A-Za-z].*$} $sdc] { fault "SDC $mode: names a path of this machine: [string trim $line]" }
  set text [messages [list read_sdc -mode $mode $path]]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].* not found\.?$} $text]
  foreach line [lrange $unmatched 0 4] { fault "SDC $mode: unmatched object: $line" }
  if {[llength $unmatched] > 5} { fault "SDC $mode: [expr {[llength $unmatched] - 5}] more unmatched objects" }
  foreach line [regexp -all -inline -line {^\[ERROR.*$} $text] { fault "SDC $mode: $line" }
  set counts {}
  foreach command {create_clock set_input_delay set_output_delay set_case_analysis set_max_delay set_false_path set_driving_cell set_load} {
    lappend counts "[regexp -all -line "^$command\\M" $sdc] $command"
  }
  puts "views_check: $corner SDC $mode, [llength $unmatched] unmatched objects, [join $counts {, }]"
}

# PARASITICS
# Every driver whose net has a load is annotated; a driver alone on its net has no wire to extract.
set spef $views/${design}_$corner.spef
set text [messages [list read_spef $spef]]
foreach line [regexp -all -inline -line {^\[ERROR.*$} $text] { fault "SPEF: $line" }
set text [messages {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fault "SPEF: no annotation report"
  set unannotated -1
  set partial -1
}
set lone_drivers {}
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if {[llength $iterms] + [llength $bterms] != 1} continue
  if {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    dict set lone_drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  } else {
    dict set lone_drivers [[lindex $bterms 0] getName] 1
  }
}
set listing ""
set start [string first "unannotated drivers." $text]
set end [string first "Found" $text [expr {$start + 1}]]
if {$start >= 0 && $end > $start} { set listing [string range $text $start+20 $end-1] }
set loaded {}
set lone 0
foreach name [split [string trim $listing] "\n"] {
  set name [string map {"\\" ""} [string trim $name]]
  if {[dict exists $lone_drivers $name]} { incr lone } else { lappend loaded $name }
}
if {[llength $loaded]} { fault "SPEF: [llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]" }
if {$partial > 0} { fault "SPEF: $partial drivers are annotated in part" }
set nets 0
set channel [open $spef]
while {[gets $channel line] >= 0} {
  if {[string match {\*D_NET *} $line]} { incr nets }
}
close $channel
puts "views_check: $corner SPEF, $nets nets, $unannotated drivers unannotated of which $lone drive no load, $partial in part"

# ABSTRACT
# Its signal pins are the netlist's ports; the supply pins come on top.
if {$corner eq "typical"} {
  set text [messages [list read_lef $views/$design.lef]]
  foreach line [regexp -all -inline -line {^\[ERROR.*$} $text] { fault "LEF: $line" }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fault "LEF: no macro $design"
  } else {
    set signals {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] { [$box getTechLayer] getName }]]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "[$mterm getName] on [join $layers { }]"
      } else {
        dict set signals [$mterm getName] [string tolower [$mterm getIoType]]
      }
    }
    lassign [compare_pins $ports $signals] missing turned
    lassign [compare_pins $signals $ports] extra
    if {[llength $missing]} { fault "LEF: [dict size $signals] signal pins, the netlist has [dict size $ports] ports; [llength $missing] missing, first [lindex $missing 0]" }
    if {[llength $extra]} { fault "LEF: [llength $extra] pins are no ports of the netlist, first [lindex $extra 0]" }
    if {[llength $turned]} { fault "LEF: [llength $turned] pins have another direction, first [lindex $turned 0]" }
    if {[llength $supplies] != 2} { fault "LEF: supply pins [join $supplies {, }]" }
    set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "views_check: %s LEF %s, %.3f by %.3f um, %d signal pins, %s, obstructions on %s" $corner $design \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [dict size $signals] \
      [join $supplies {, }] [join $obstructions { }]]
  }
}

puts "views_check: $corner [expr {$faults ? "FAIL" : "PASS"}], $faults faults"
exit [expr {$faults ? 1 : 0}]
