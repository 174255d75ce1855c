# ----------------------------------------------------------------------
# clock_sinks.tcl    Latest and earliest clock sinks of the routed block
# ----------------------------------------------------------------------

# Lists, at one corner with the extracted parasitics of the views, the
# sinks of each clock by arrival, each with its path of tree cells from
# the port, so that the cause of a late or early branch can be read:
# the depth of the path, the gate it passes, and where its leaf
# buffer and trunk stand.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] view_setup.tcl]
set_thread_count $threads

set corner $::env(CORNER)
set shown  20

read_corners [list $corner]
read_routed_block
read_spef $views/${top}_$corner.spef
read_constraints $sdc_func

# The spare clock gates are shut in function mode. With scan_en free, as
# in shift, their flops count among the sinks.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ======================================================================
# Path of tree cells from a sink back to its port
# ======================================================================

proc location {inst_name} {
  global block dbu
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return "-"
  }
  lassign [$inst getLocation] x y
  format "%.0f,%.0f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Each stage is the driving cell, its master and its output's late
# arrival, from the sink towards the port.
proc tree_path {pin} {
  set stages {}
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    lappend stages [list [get_full_name $inst] $master [get_property $driver arrival_max_rise]]
    set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
    set next ""
    foreach input $inputs {
      if {[llength [get_property $input clocks]]} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set net [get_nets -of_objects $next]
  }
  return $stages
}

# ======================================================================
# Report
# ======================================================================

set sinks {}
foreach pin [concat [all_registers -clock_pins] [sram_clock_pins]] {
  dict set sinks [get_full_name $pin] $pin
}
set sinks [dict values $sinks]
set report [open $views/clock_sinks_$corner.txt w]

foreach clock {clk cfg_clk} {
  set rows {}
  foreach pin $sinks {
    if {$clock ni [lmap found [get_property $pin clocks] { get_full_name $found }]} {
      continue
    }
    lappend rows [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }

  # Arrival by the first gate or leaf group of each path
  set by_late [lsort -real -decreasing -index 2 $rows]
  set count [llength $rows]
  puts $report "clock $clock at $corner: $count sinks"

  # Histogram of late arrivals, 50 ps a bin
  set bins [dict create]
  foreach row $rows {
    set bin [expr {int(floor([lindex $row 2] / 0.05))}]
    dict incr bins $bin
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    puts $report [format "  late %.2f-%.2f ns %6d" [expr {$bin * 0.05}] [expr {($bin + 1) * 0.05}] [dict get $bins $bin]]
  }

  foreach {title list} [list latest $by_late earliest [lreverse $by_late]] {
    puts $report "$title $shown:"
    foreach row [lrange $list 0 [expr {$shown - 1}]] {
      lassign $row name early late
      set inst_name [join [lrange [split $name /] 0 end-1] /]
      puts $report [format "  %-60s early %.3f late %.3f at %s" $name $early $late [location $inst_name]]
      foreach stage [tree_path [get_pins $name]] {
        lassign $stage cell master arrival
        puts $report [format "      %-44s %-20s %.3f at %s" $cell $master $arrival [location $cell]]
      }
    }
  }

  # Mean arrival behind each cell next to the root, the gates among them
  set groups [dict create]
  foreach row $rows {
    set path [tree_path [get_pins [lindex $row 0]]]
    set gate "-"
    foreach stage $path {
      if {[string match *lgcp* [lindex $stage 1]]} {
        set gate [lindex $stage 0]
      }
    }
    dict lappend groups $gate [lindex $row 2]
  }
  puts $report "late arrival behind each clock gate ('-' for none):"
  dict for {gate arrivals} $groups {
    puts $report [format "  %-50s %6d sinks  min %.3f  max %.3f" $gate [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  puts $report ""
}
close $report
