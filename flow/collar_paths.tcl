source flow/setup.tcl

# DATABASE AND PARASITICS
read_db $build/final.odb
set ::clock_tree_built 1
read_flow_sdc
set spef [expr {[info exists ::env(COLLAR_SPEF)] ? $::env(COLLAR_SPEF) : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} { error "collar_paths: no parasitics at $spef" }
  read_spef $spef
} else {
  set_flow_rc
  extract_wires
  set spef "extracted from $build/final.odb"
}
puts "collar_paths: layout $build/final.odb, parasitics $spef"

# MACRO CLASSES
set classes {
  tlb_tag   u_tlb.g_way*.u_tag.u_ram
  tlb_data  u_tlb.g_way*.u_data.u_ram
  filter    u_snoop.g_macro*.u_filter.u_ram
  group_tag u_inval.u_group_tags.u_ram
  slb_vsid  g_thread*.u_slb.u_vsid_ram.u_ram
  slb_flags g_thread*.u_slb.u_flags_ram.u_ram
}
set pin_groups {
  address      addr_in*
  write_enable we_in
  chip_enable  ce_in
  data         wd_in*
}

# COLLAR LOGIC
# Every cell that the select register or a collar register reaches. On a path into a macro,
# the first of them is where the collar's mux joins; on a read path there must be none.
set bist_cells {}
foreach cell [get_fanout -from [get_pins {u_mbist.bist_sel$*/QN *.u_collar.*/QN}] -flat -only_cells -trace_arcs all] {
  dict set bist_cells [get_full_name $cell] 1
}
puts "collar_paths: [dict size $bist_cells] cells reached by the select and collar registers"

# PATH STEPS
# The cells of a path, each with its master, its delay in ps from input to output pin, the
# arrival at its input pin, and whether the BIST logic reaches it.
proc path_steps {end} {
  set steps {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$previous ne "" && [lindex $previous 0] eq $name} {
      set inputs [llength [get_pins -of_objects $cell -filter "direction == input"]]
      lappend steps [list $name [get_property $cell ref_name] [expr {$arrival - [lindex $previous 1]}] \
        [lindex $previous 1] [dict exists $::bist_cells $name] $inputs]
    }
    set previous [list $name $arrival]
  }
  return $steps
}

# Worst path of the given search, skipping endpoints that match the pattern to skip.
proc worst_path {scene skip args} {
  set worst ""
  foreach end [find_timing_paths -scene $scene -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                 -sort_by_slack {*}$args] {
    if {$skip ne "" && [string match $skip [get_full_name [get_property $end endpoint]]]} continue
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  if {$worst eq ""} { error "collar_paths: no path for $args in $scene" }
  return $worst
}

proc path_line {label end} {
  return [format "%s slack %.1f from %s to %s" $label [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# INPUT SIDE
# The collar section runs from the input of the first collar cell on the path to the macro pin:
# its gates (two inputs or more), the buffers that repair placed after the first gate, and wire.
proc report_input {label end report} {
  set first ""
  set gates {}
  set gate_ps 0.0
  set buffers 0
  set buffer_ps 0.0
  puts $report "=== $label"
  foreach step [path_steps $end] {
    lassign $step name master delay arrival bist inputs
    puts $report [format "  %-24s %-28s %6.1f%s" $master $name $delay [expr {$bist ? "  collar" : ""}]]
    if {!$bist} continue
    if {$first eq ""} { set first $arrival }
    if {$inputs > 1} {
      lappend gates [format "%s %.1f" [lindex [split $master _] 0] $delay]
      set gate_ps [expr {$gate_ps + $delay}]
    } else {
      incr buffers
      set buffer_ps [expr {$buffer_ps + $delay}]
    }
  }
  set section [expr {$first eq "" ? 0.0 : [get_property $end arrival] - $first}]
  puts [format "collar_paths: %s, collar gates %d (%s) %.1f ps, buffers %d %.1f ps, wire %.1f ps" \
    [path_line $label $end] [llength $gates] [join $gates ", "] $gate_ps $buffers $buffer_ps \
    [expr {$section - $gate_ps - $buffer_ps}]]
}

# READ SIDE
# Every cell from the read data to the endpoint, and the loads that the collar's compare puts
# on the read data net.
proc report_read {label end report} {
  set bist 0
  set cells {}
  puts $report "=== $label"
  foreach step [path_steps $end] {
    lassign $step name master delay arrival on_bist inputs
    puts $report [format "  %-24s %-28s %6.1f%s" $master $name $delay [expr {$on_bist ? "  collar" : ""}]]
    lappend cells [lindex [split $master _] 0]
    incr bist $on_bist
  }
  set read_point [lindex [get_property $end points] 0]
  set read_pin [get_property $read_point pin]
  set net [get_nets -of_objects $read_pin]
  set loads 0
  set collar_loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    incr loads
    set cell [get_cells -of_objects $pin]
    if {[dict exists $::bist_cells [get_full_name $cell]]} {
      lappend collar_loads "[get_full_name $pin] ([lindex [split [get_property $cell ref_name] _] 0])"
    }
  }
  report_net [get_full_name $net] >> $::build/reports/collar_paths.rpt
  puts [format "collar_paths: %s, read data %s at %.1f ps, cells %d (%s), collar cells on the path %d, loads %d, the collar's %s" \
    [path_line $label $end] [get_full_name $read_pin] [get_property $read_point arrival] [llength $cells] \
    [join $cells " "] $bist $loads [expr {[llength $collar_loads] ? [join $collar_loads ", "] : "none"}]]
}

proc report_full {scene end} {
  report_checks -scenes $scene -path_delay max -from [get_property $end startpoint] -to [get_property $end endpoint] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::build/reports/collar_paths.rpt
}

# WORST PATHS
# Each input path is timed in func, then in bist, where the case analysis on the select register
# must leave the functional launch untimed and the collar's own register drives the pin.
set report [open $build/reports/collar_paths.txt w]
close [open $build/reports/collar_paths.rpt w]
foreach {class pattern} $classes {
  foreach {group pins} $pin_groups {
    set end [worst_path func_slow "" -to [get_pins $pattern/$pins]]
    report_input "func $class $group" $end $report
    set held [find_timing_paths -scene bist_slow -path_delay max -from [get_property $end startpoint] \
      -to [get_property $end endpoint]]
    puts "collar_paths: bist $class $group, functional launch [expr {[llength $held] ? "still timed" : "not timed"}]"
    set end [worst_path bist_slow "" -to [get_pins $pattern/$pins]]
    report_input "bist $class $group" $end $report
  }

  foreach mode {func bist} {
    set end [worst_path ${mode}_slow {*.u_collar.*} -through [get_pins $pattern/rd_out*]]
    report_read "$mode $class read" $end $report
    if {$class in {tlb_tag tlb_data}} { report_full ${mode}_slow $end }
  }
  if {$class eq "tlb_tag"} {
    foreach mode {func bist} {
      set end [worst_path ${mode}_slow "" -through [get_pins $pattern/rd_out*] -to [get_pins {u_pipe.p5_data*/D}]]
      report_read "$mode $class hit select" $end $report
      report_full ${mode}_slow $end
    }
  }
  set end [worst_path bist_slow "" -through [get_pins $pattern/rd_out*] -to [get_pins {*.u_collar.bist_fail*/D}]]
  puts "collar_paths: [path_line "bist $class collar compare" $end]"
}
close $report
