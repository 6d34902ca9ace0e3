# EXTRACTION
# Rules for the extractor, which the estimates before routing also follow.
proc read_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Parasitics of the routed metal, handed to the timer.
proc extract_wires {} {
  extract_parasitics -for_timing
}

# CLOCK TREE
# The tree with a bound on its skew in ps, the tree's own and a reserve for routing.
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# REPAIR
# Limits repaired with a slew margin in percent, on nets of case-analysed ports too, which
# the repair leaves alone otherwise.
proc repair_design_on_case_ports {slew_margin} {
  repair_design -case_ports -slew_margin $slew_margin
}

# Rounds of setup, hold and limit repair on extracted wires, each routed again and kept only
# if it gains. Options: -rounds N, -setup_margin PS, -hold_margin PS, -hold 0 (no hold
# repair), -slew_margin PERCENT (for the limits). They are passed on in the order given.
proc repair_on_extracted_wires {args} {
  set command [list repair_routed_timing]
  foreach {option value} $args {
    switch -- $option {
      -rounds - -setup_margin - -hold_margin { lappend command $option $value }
      -hold { if {![string is true -strict $value]} { lappend command -skip_hold } }
      -slew_margin { lappend command -design_args [list -slew_margin $value] }
      default { error "repair_on_extracted_wires: unknown option $option" }
    }
  }
  {*}$command
}

# CHECKS
# The router's rule check on the wires as they are; the violations go to the report.
proc check_routing_rules {report} {
  detailed_route -check_only -output_drc $report
}

# Opens, dead ends and loops in the metal; returns their count.
proc count_wiring_faults {} {
  return [check_wiring]
}
