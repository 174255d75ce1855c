# ----------------------------------------------------------------------
# global_route.tcl    Global routes, repair on them and antenna diodes
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] supplies.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads

read_corners $timing_corners
read_db $build/cts.odb
read_constraints $sdc_func 1
source $rc_file
hook_estimates $rcx_rules

# ======================================================================
# Global routes
# ======================================================================

set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_trunk_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose

# ======================================================================
# Clock trees on their global routes
# ======================================================================

# Routed clock wires run longer than the tree builder's estimates, most
# on the branches behind the synthesized clock gates, so the trees are
# evened out again before repair.
estimate_parasitics -global_routing
global_route -start_incremental
hook_even_clock_trees
detailed_placement
global_route -end_incremental

# ======================================================================
# Repair on the global routes
# ======================================================================

# Each round is legalized inside an incremental route, so only the nets
# that it touched are routed again, and the next round sees their new
# routes. Antenna diodes go in with every round, because their new
# routes can lengthen a net that the round had repaired.
proc slack_of {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  lindex $text end
}

proc slew_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  regexp -all {VIOLATED} $text
}

for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  if {$round > 1 && [slack_of max] >= 0 && [slack_of min] >= 0 && [slew_violations] == 0} {
    break
  }
  puts [format "repair round %d: setup %.4f ns, hold %.4f ns, %d slew and load violations" \
    $round [slack_of max] [slack_of min] [slew_violations]]
  global_route -start_incremental
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold  -hold_margin  $hold_margin
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  global_route -end_incremental
}
estimate_parasitics -global_routing
puts [format "after repair: setup %.4f ns, hold %.4f ns, %d slew and load violations" \
  [slack_of max] [slack_of min] [slew_violations]]
check_placement

connect_supplies
check_supplies
check_antennas -report_file $build/reports/global_route_antennas.rpt

# ======================================================================
# Results
# ======================================================================

read_constraints $sdc_func
estimate_parasitics -global_routing

report_clock_trees   $build/reports/global_route_clocks.txt $timing_corners
report_slack_summary $build/reports/global_route_timing     $timing_corners

write_db  $build/global_route.odb
write_def $build/global_route.def
