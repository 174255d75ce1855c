# ----------------------------------------------------------------------
# eco_layout.tcl    Functional ECO on the routed release database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] supplies.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads

set start_db   $::env(ECO_START)
set edits      $::env(ECO_EDITS)

read_corners $timing_corners
read_db $start_db
read_constraints $sdc_func
source $rc_file
hook_estimates $rcx_rules

set block [ord::get_db_block]
set db    [ord::get_db]

set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_trunk_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ======================================================================
# Edits
# ======================================================================

# Fill leaves the rows so that new cells find free sites.
remove_fillers
global_route -start_incremental

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master x y pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    error "ECO: instance $name not created"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  dict for {pin net_name} $pins {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    lappend ::eco_touched $net_name
  }
  lappend ::eco_added $name
}

proc eco_rewire {name pin net_name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched [$old getName]
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
  lappend ::eco_touched $net_name
}

proc eco_remove {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend ::eco_touched [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  lappend ::eco_removed $name
}

source $edits

# Nets that lost every load or driver go with their wires.
set eco_touched [lsort -unique $eco_touched]
set kept_nets {}
foreach name $eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbNet_destroy $net
  } else {
    lappend kept_nets $net
  }
}
puts [format "ECO: %d cells added, %d removed, %d nets touched" \
  [llength $eco_added] [llength $eco_removed] [llength $kept_nets]]

# ======================================================================
# Placement of the new cells
# ======================================================================

# Every start cell is locked, so the legaliser moves only new cells.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_added [$inst getName]] >= 0} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
connect_supplies

# ======================================================================
# Routing of the changed nets
# ======================================================================

foreach net $kept_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set report $build/reports/eco_route_drc.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -output_drc $report -verbose 1

proc route_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# Antennas on the rerouted nets, repaired and routed again
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $build/reports/eco_antennas_$round.rpt]
  puts "ECO: antenna round $round, $antennas violations"
  if {$antennas == 0} {
    break
  }
  global_route -start_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $report -verbose 1
}
if {[route_violations $report] > 0} {
  error "ECO routing left [route_violations $report] violations: see $report"
}

# ======================================================================
# Fill, supplies and the final views
# ======================================================================

filler_placement $fill_cells
check_placement
connect_supplies
check_supplies

set report $build/reports/final_drc.rpt
detailed_route -check_only -output_drc $report
if {[route_violations $report] > 0} {
  error "the ECO block has [route_violations $report] violations: see $report"
}
if {[check_antennas -report_file $build/reports/final_antennas.rpt] > 0} {
  error "antenna violations: see $build/reports/final_antennas.rpt"
}

set file [open $build/reports/eco_cells.txt w]
foreach name [lsort $eco_added] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $file [format "added    %-48s %-20s %8.2f %8.2f" $name [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach name [lsort $eco_removed] {
  puts $file "removed  $name"
}
close $file

file mkdir $build/final
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
file copy -force $build/final.def $build/final/$top.def
