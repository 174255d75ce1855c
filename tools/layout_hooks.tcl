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
