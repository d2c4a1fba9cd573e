# Router steps beyond OpenROAD's commands

# Build the clock tree with a bound on skew, which laypnr's tree builder otherwise spends on timing
proc build_clock_tree {max_skew} {
  clock_tree_synthesis -max_skew $max_skew
}

# Even out a built tree as the timer sees it
proc balance_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# Repair setup and hold on extracted wires, routing each round again
proc repair_routed {rules hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] -hold_margin $hold_margin \
    -hold_args [list -hold_margin $hold_margin]
}

# Check the routing with the router's own checker, which lists the violations in the report
proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# Stream the layout, with the cell layouts copied in, and cells without a layout allowed by pattern
proc write_layout_gds {file tech cells allow_empty} {
  write_gds -tech $tech -cells $cells -allow_empty $allow_empty $file
}

# Have the wire estimates of placement and global routing foretell extraction by the given rules
proc estimate_as_extracted {rules} {
  set_extraction_rules_file $rules
}
