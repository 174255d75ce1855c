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
set route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -verbose 1]
detailed_route {*}$route_args -output_drc $report

# ======================================================================
# Violations left: the nets named in the report are ripped up and routed
# again first, on their guides, a few rounds at most
# ======================================================================

proc violation_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  return [list [regexp -all -line {^violation type} $text] [lsort -unique $names]]
}

# Nets held dont_touch for repair (the scan enable's port net) are freed
# for these rounds, so that the router's antenna cure may reach them.
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && ![$net isSpecial]} {
    lappend held $net
  }
}
for {set round 1} {$round <= $route_cleanup_rounds} {incr round} {
  lassign [violation_nets $report] violations names
  if {$violations == 0} {
    break
  }
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial]} {
      error "a violation names net $name, which has no routed wire of its own"
    }
    lappend nets $net
  }
  if {[llength $nets] == 0} {
    error "$violations violations name no signal net: see $report"
  }
  puts [format "cleanup round %d: %d violations, %d nets routed again: %s" \
    $round $violations [llength $nets] [join $names " "]]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  detailed_route {*}$route_args -first_nets $names -output_drc $report
}
foreach net $held {
  $net setDoNotTouch 1
}

write_db  $build/route.odb
write_def $build/route.def

lassign [violation_nets $report] violations names
if {$violations > 0} {
  error "detailed routing left $violations violations: see $report"
}
