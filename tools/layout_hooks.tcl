# ----------------------------------------------------------------------
# layout_hooks.tcl    Layout tool's own commands at the flow's hooks
# ----------------------------------------------------------------------

# Wire estimates that foretell extraction by these rules
proc hook_estimates {rules} {
  set_extraction_rules_file $rules
}

# Clock trees evened out on the global routes, judged by the data
# paths' slack as well as by skew
proc hook_even_clock_trees {} {
  repair_clock_tree
}

# Timing and limits repaired on the routed block, each round routed and
# extracted again and undone if it loses. Late nets that go round a
# macro are routed again on faster layers or shortened.
proc hook_repair_routed {setup_margin hold_margin rules route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args $route_args -all_gains
}
