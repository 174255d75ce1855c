# ----------------------------------------------------------------------
# eco_metal.tcl    Metal-only ECO on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] supplies.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads

read_corners $timing_corners
read_db $::env(ECO_START)
read_constraints $sdc_func
source $rc_file
hook_estimates $rcx_rules

set block [ord::get_db_block]

set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_trunk_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ======================================================================
# Cells of the start database
# ======================================================================

# Master, place and orientation of every instance, fill included, so that
# any change of the base layers fails the stage
proc base_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

set start_cells [base_cells $block]

# ======================================================================
# Change list
# ======================================================================

# Lines of the list: "net NAME" creates a net, "pin INSTANCE PIN NET"
# moves a pin from its net (a tie net, or the connection it cuts) to NET.
set new_nets {}
set changes  {}
set file [open $::env(ECO_CHANGES)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    net {
      if {[llength $fields] != 2} {
        error "change list line $number: expected 'net NAME': $line"
      }
      lappend new_nets [lindex $fields 1]
    }
    pin {
      if {[llength $fields] != 4} {
        error "change list line $number: expected 'pin INSTANCE PIN NET': $line"
      }
      lappend changes [lrange $fields 1 3]
    }
    default {
      error "change list line $number: unknown kind [lindex $fields 0]"
    }
  }
}
close $file
if {[llength $changes] == 0} {
  error "the change list holds no pin change"
}

# ======================================================================
# Connections
# ======================================================================

global_route -start_incremental

foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}

set touched {}
set dont_touch_nets {}
set report_lines {}
foreach change $changes {
  lassign $change inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "instance $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  if {[$net isSpecial]} {
    error "net $net_name is a supply net"
  }
  # Spares and their tie nets are dont_touch, held for this use only.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set old_name -
  foreach held_net [list $old $net] {
    if {$held_net ne "NULL" && [$held_net isDoNotTouch]} {
      $held_net setDoNotTouch 0
      lappend dont_touch_nets $held_net
    }
  }
  if {$old ne "NULL"} {
    if {[$old isSpecial]} {
      error "pin $inst_name/$pin_name is on supply net [$old getName]"
    }
    set old_name [$old getName]
    lappend touched $old_name
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend touched $net_name
  lappend report_lines [format "%-24s %-4s %-28s -> %s" $inst_name $pin_name $old_name $net_name]
}

# Every net that gained or lost a pin loses its wires and is routed again.
set touched [lsort -unique $touched]
set routed {}
foreach name $touched {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    error "net $name is left with $pins pin, so a change is missing from the list"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed $net
}
foreach net [lsort -unique $dont_touch_nets] {
  $net setDoNotTouch 1
}
puts [format "ECO: %d pin changes, %d new nets, %d nets touched" \
  [llength $changes] [llength $new_nets] [llength $touched]]

global_route -end_incremental

# ======================================================================
# Routing
# ======================================================================

proc route_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# Antennas are met by the router's layer changes and the spare diodes that
# the list connects. No repair step runs, since it would add cells.
set report $build/reports/eco_route_drc.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -output_drc $report -verbose 1
if {[route_violations $report] > 0} {
  error "ECO routing left [route_violations $report] violations: see $report"
}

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

# ======================================================================
# Base layers unchanged
# ======================================================================

set final_cells [base_cells $block]
set differences {}
dict for {name cell} $start_cells {
  if {![dict exists $final_cells $name]} {
    lappend differences "removed $name"
  } elseif {[dict get $final_cells $name] ne $cell} {
    lappend differences "changed $name: $cell -> [dict get $final_cells $name]"
  }
}
dict for {name cell} $final_cells {
  if {![dict exists $start_cells $name]} {
    lappend differences "added $name"
  }
}
if {[llength $differences] > 0} {
  error "the ECO changed [llength $differences] cells: [join [lrange $differences 0 9] {; }]"
}

set file [open $build/reports/eco_changes.txt w]
puts $file [format "%d cells kept, %d pin changes, %d nets touched" \
  [dict size $final_cells] [llength $changes] [llength $touched]]
puts $file ""
puts $file [join $report_lines "\n"]
puts $file ""
foreach net $routed {
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / 1000.0}]
  }
  puts $file [format "touched  %-32s %3d pins  %9.1f um" [$net getName] \
    [llength [$net getITerms]] $length]
}
close $file

# ======================================================================
# Final views
# ======================================================================

file mkdir $build/final
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
file copy -force $build/final.def $build/final/$top.def
