# ----------------------------------------------------------------------
# layout_hooks.tcl    Layout tool's own commands at the flow's hooks
# ----------------------------------------------------------------------

# Wire estimates that foretell extraction by these rules
proc hook_estimates {rules} {
  set_extraction_rules_file $rules
}
