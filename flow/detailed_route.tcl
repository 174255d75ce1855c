# ----------------------------------------------------------------------
# detailed_route.tcl    Detailed routes on the global guides
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads

read_corners $timing_corners
read_db $build/global_route.odb
read_constraints $sdc_func
source $rc_file
hook_estimates $rcx_rules

# ======================================================================
# Detailed routes
# ======================================================================

set report $build/reports/detailed_route_drc.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -output_drc $report -verbose 1

write_db  $build/route.odb
write_def $build/route.def

# ======================================================================
# Violations left
# ======================================================================

set file [open $report]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations > 0} {
  error "detailed routing left $violations violations: see $report"
}
