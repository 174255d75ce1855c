# ----------------------------------------------------------------------
# route_repair.tcl    Last timing and limit repair on the routed block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] supplies.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads

read_corners $timing_corners
read_db $build/route.odb
read_constraints $sdc_func 1
source $rc_file
hook_estimates $rcx_rules

# ======================================================================
# Repair on extracted parasitics
# ======================================================================

hook_repair_routed $routed_setup_margin $hold_margin $rcx_rules \
  [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
        -droute_time_limit $route_time_limit]

check_placement
connect_supplies
check_supplies

write_db  $build/route_repair.odb
write_def $build/route_repair.def
