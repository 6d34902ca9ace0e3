source flow/setup.tcl

set views $::env(FLOW_VIEWS)
read_db $build/final.odb
set ::clock_tree_built 1
set_flow_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The writers' output is edited in place; a pattern that matches nothing stops the session, so
# that a writer whose format has changed is seen.
proc rewrite_file {path args} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach {pattern replacement} $args {
    if {![regsub -all -line -- $pattern $text $replacement text]} {
      error "views: '$pattern' matches nothing in $path"
    }
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

if {$::env(FLOW_VIEWS_STEP) eq "corner"} {
  # One corner a session: with several loaded, each view takes the slow clock-to-output.
  set corner [lindex $flow_corners 0]

  # PARASITICS
  # The SDC is read after the extraction, as sign-off reads it, so that the port budgets count
  # from a register chosen on extracted wires. The SPEF is read once more after it, because
  # an output load set after the parasitics is timed wrongly until they are read again.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
  read_flow_sdc
  read_spef $views/${design}_$corner.spef

  # TIMING MODEL
  write_timing_model -scene [lindex $flow_scenes 0] -library_name ${design}_$corner $views/${design}_$corner.lib

  # The model's header gives 0.70 V and 25 C at every corner. It takes the nominal values of the
  # corner's cell libraries, so that a parent reading it beside them sees one supply voltage.
  set library [lindex [dict get $corner_libraries $corner] 0]
  set channel [open $library rb]
  if {[string match *.gz $library]} { zlib push gunzip $channel }
  set header [read $channel 20000]
  close $channel
  regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage
  regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $header -> temperature
  rewrite_file $views/${design}_$corner.lib \
    {^(\s*nom_voltage :) [0-9.]+;} "\\1 $voltage;" \
    {^(\s*nom_temperature :) -?[0-9.]+;} "\\1 $temperature;" \
    {^(\s*voltage_map\("VDD",) [0-9.]+\);} "\\1 $voltage);"

  if {$corner eq "typical"} {
    # ABSTRACT
    # The writer blocks every layer over the whole die, also the layer of the VDD and VSS pins,
    # where the parent's straps join them and would otherwise stop at the block's edge. That
    # layer holds the supply straps alone, so its obstruction is left out.
    set supply_layers {}
    set signal_pins 0
    set signal_layers {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {[$bterm getSigType] in {POWER GROUND}} {
            lappend supply_layers $layer
          } else {
            lappend signal_layers $layer
          }
        }
      }
      if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    set supply_layers [lsort -unique $supply_layers]
    set signal_layers [lsort -unique $signal_layers]
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    foreach layer $supply_layers {
      rewrite_file $views/$design.lef "^    LAYER $layer ;\\n(     RECT \[^\\n\]*\\n)+" ""
    }

    # MACROS ON PORT PATHS
    # Paths of the modelled mode that start at an input and end at a macro, or start at a macro
    # and end at an output; the arcs of such paths rest on the SRAMs' typical-only views.
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
    }
    set macro_cells [get_cells $macros]
    set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
    set port_paths [llength [find_timing_paths -from [all_inputs] -to $macro_inputs -group_path_count 10000 -endpoint_path_count 1]]
    incr port_paths [llength [find_timing_paths -from $macro_cells -to [all_outputs] -group_path_count 10000 -endpoint_path_count 1]]
    puts "views: $port_paths port paths through [llength $macros] macros"

    # NOTES
    set die [$block getDieArea]
    set width [format %g [expr {double([$die dx]) / $dbu}]]
    set height [format %g [expr {double([$die dy]) / $dbu}]]
    set macro_note [expr {$port_paths == 0
      ? "No path of the modelled mode runs from an input to a macro or from a macro to an output, because every port is registered, so no arc of the models passes through a macro."
      : "$port_paths paths of the modelled mode run from an input to a macro or from a macro to an output, and the arcs of these paths are estimates."}]
    set notes [list \
      "Hron-MMU hand-off views" \
      "=======================" \
      "" \
      "``$design`` is the flat ASAP7 block of the Hron-MMU translation unit, a die of $width by" \
      "$height um with [llength $macros] SRAM macros. These views were written by ``make views`` from the final" \
      "database in ``$build``, and ``make views-check`` reads them back." \
      "" \
      ".. list-table::" \
      "   :header-rows: 1" \
      "" \
      "   * - File" \
      "     - Corner" \
      "     - Mode" \
      "     - Contents" \
      "   * - ``$design.gds``" \
      "     - any" \
      "     - any" \
      "     - final layout, the file that sign-off reads; the SRAMs are empty cells" \
      "   * - ``$design.v``" \
      "     - any" \
      "     - any" \
      "     - final netlist with the scan chains stitched; it holds the filler and tap cells of the layout" \
      "   * - ``$design.lef``" \
      "     - any" \
      "     - any" \
      "     - abstract: outline, $signal_pins signal pins on [join $signal_layers " and "], VDD and VSS on [join $supply_layers " and "], obstructions by layer" \
      ]
    foreach {name process} $processes {
      lappend notes \
        "   * - ``${design}_$name.lib``" \
        "     - $process" \
        "     - func" \
        "     - timing model" \
        "   * - ``${design}_$name.spef``" \
        "     - $process" \
        "     - any" \
        "     - parasitics of the final layout"
    }
    foreach mode {func shift bist} {
      lappend notes \
        "   * - ``sdc/$mode.sdc``" \
        "     - any" \
        "     - $mode" \
        "     - constraints of the mode"
    }
    lappend notes \
      "   * - ``scan_chains.rst``, ``scan_chains.json``, ``scan_chains.def``" \
      "     - any" \
      "     - shift" \
      "     - scan chains, their ports, lengths and inversions" \
      "   * - ``bist.rst``" \
      "     - any" \
      "     - bist" \
      "     - memory BIST registers, run time and fail flags" \
      "" \
      "Timing models" \
      "-------------" \
      "" \
      "Each model was written in a session with only its corner's libraries loaded, so its" \
      "clock-to-output and clock tree figures are those of that corner. The models describe the" \
      "functional mode: ``test_mode`` and ``scan_en`` are held at 0 and the collars pass the" \
      "functional ports. Their constraints set no driving cell, because the parent times its own" \
      "drivers into the pins. The nominal voltage and temperature are those of the kit's cell" \
      "libraries at the corner. The area is that of the cells, not of the outline, which the LEF gives." \
      "" \
      "Constraints" \
      "-----------" \
      "" \
      "The SDC of each mode was written by the timer once the project's constraints were read" \
      "on the final layout, so it sources nothing and every budget stands as a number in ps." \
      "Port budgets count from the clock pin of the register nearest the mean clock arrival" \
      "(``-reference_pin``), as in sign-off. Clocks are propagated, and the derates are 5% on" \
      "cells and nets and 10% on the SRAMs. The driving cell (BUFx2) and the 10 fF load stand" \
      "for the neighbours that the block was closed against, and the parent replaces them with" \
      "its own. The reasons of the exceptions are kept in the project's constraints." \
      "" \
      "Estimates" \
      "---------" \
      "" \
      "- The SRAM views are typical only. Inside the block every path into or out of a macro is" \
      "  timed on them with a 10% derate at every corner, so these paths, and every arc of the" \
      "  models that touches a macro, are estimates. $macro_note" \
      "- ASAP7 has one set of extraction rules, so the three SPEF files hold the same parasitics." \
      "  Their corners differ only in the cell libraries that they are timed with." \
      "- The SRAMs have no layout in the GDS. The parent merges their layouts, where it has them." \
      ""
    set channel [open $views/notes.rst w]
    puts $channel [join $notes "\n"]
    close $channel
  }
} else {
  # MODE CONSTRAINTS
  # Written by the timer once every mode is read on the final layout, so that the budgets stand
  # as numbers and nothing of this machine is sourced.
  foreach corner $flow_corners {
    read_spef -corner $corner $views/${design}_$corner.spef
  }
  read_flow_sdc
  file mkdir $views/sdc
  foreach mode $flow_modes {
    write_sdc -mode $mode $views/sdc/$mode.sdc
    # Each driving cell is written with the name of the slow corner's library, which a timer at
    # another corner can't find, so the name is left out.
    rewrite_file $views/sdc/$mode.sdc { -library \S+} ""
  }
}
