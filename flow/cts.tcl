# ----------------------------------------------------------------------
# cts.tcl    Clock trees, root delays and timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] supplies.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads

read_corners $timing_corners
read_db $build/place.odb
read_sdc $sdc_func
source $rc_file
hook_estimates $rcx_rules

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ======================================================================
# Port buffers
# ======================================================================

# Every port that switches gets a buffer of its own, which keeps the
# outside load and drive off the block's logic. Clock ports get theirs
# from the root delays below, and scan_en, held by the constraints,
# already drives its buffer tree.
buffer_ports

# ======================================================================
# Unit group gates at the clock entry
# ======================================================================

set unit_gates {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  set path [split [$inst getName] .]
  if {[[$inst getMaster] getName] eq $clock_gate && [llength $path] == 2 &&
      [lindex $path end] eq $unit_gate_cell} {
    lappend unit_gates $inst
  }
}
if {[llength $unit_gates] != $unit_gate_count} {
  error "expected $unit_gate_count unit group gates on clk, found [llength $unit_gates]"
}

lassign [port_centre clk] clock_x
set gate_y [expr {[$core yMin] + round($unit_gate_row * $row_height * $dbu)}]
set index  0
foreach name [lsort [lmap inst $unit_gates { $inst getName }]] {
  set inst   [$block findInst $name]
  set offset [expr {($index - ($unit_gate_count - 1) / 2.0) * $unit_gate_pitch}]
  $inst setLocation [expr {round($clock_x + $offset * $dbu)}] $gate_y
  incr index
}

# The spare clock gates stand in the rows above them, so that the running
# trunk ends at the gates and each spare branch starts at the root. They
# stay touchable until the tree is built, since the tree builder buffers
# their branches.
set spare_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_cgate_\d+$} [$inst getName]]} {
    lappend spare_gates $inst
  }
}
if {![llength $spare_gates]} {
  error "no spare clock gate found"
}
set index 0
foreach name [lsort [lmap inst $spare_gates { $inst getName }]] {
  set inst   [$block findInst $name]
  set column [expr {$index % $spare_gate_columns}]
  set row    [expr {$unit_gate_row + 1 + $index / $spare_gate_columns}]
  set offset [expr {($column - ($spare_gate_columns - 1) / 2.0) * $spare_gate_pitch}]
  $inst setLocation [expr {round($clock_x + $offset * $dbu)}] \
                    [expr {[$core yMin] + round($row * $row_height * $dbu)}]
  incr index
}

# Every other clock gate moves to the middle of its sinks. Placement puts
# a gate near its enable logic, and a gate 700 um from its registers made
# the latest sinks of the clk tree.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate || $inst in $unit_gates || $inst in $spare_gates} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr moved
  }
}
puts "clock gates moved to their sinks: $moved"

# Legal first, then fixed, since the tree builder would move them to
# the middle of their loads.
detailed_placement
foreach inst [concat $unit_gates $spare_gates] {
  $inst setPlacementStatus FIRM
}

# ======================================================================
# Clock trees
# ======================================================================

set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_trunk_layers
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -buf_list $cts_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Spare flops and spare clock gates are parts of the built tree, and from
# here on as fixed as the other spares.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
foreach inst $spare_gates {
  $inst setDoNotTouch 1
}
puts "spare flops held: $spare_flops, spare clock gates held: [llength $spare_gates]"

# A tree buffer that the builder left outside the box of its driver and
# loads only adds wire. Where it also stands beyond the spare placing
# reach of every cluster, it moves to the nearest point of that box, so
# that a metal-only change can reach it.
set centres [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    dict lappend centres $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                        [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set cluster_points {}
dict for {cluster points} $centres {
  lappend cluster_points [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                               [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

proc nearest_cluster {x y} {
  global cluster_points
  set nearest inf
  foreach point $cluster_points {
    set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
  }
  return $nearest
}

set reach [expr {$spare_place_reach * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[nearest_cluster $x $y] <= $reach} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set other_box [[$other getInst] getBBox]
        lappend xs [expr {([$other_box xMin] + [$other_box xMax]) / 2.0}]
        lappend ys [expr {([$other_box yMin] + [$other_box yMax]) / 2.0}]
      }
    }
  }
  if {![llength $xs]} {
    continue
  }
  set new_x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set new_y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  if {$new_x == $x && $new_y == $y} {
    continue
  }
  $inst setLocation [expr {round($new_x - ([$box xMax] - [$box xMin]) / 2.0)}] \
                    [expr {round($new_y - ([$box yMax] - [$box yMin]) / 2.0)}]
  puts [format "tree buffer %s moved %.1f um into its net box, %.1f um from the nearest cluster" \
    [$inst getName] [expr {(abs($new_x - $x) + abs($new_y - $y)) / $dbu}] [expr {[nearest_cluster $new_x $new_y] / $dbu}]]
  incr moved
}
puts "tree buffers moved into their net box: $moved"
if {$moved} {
  estimate_parasitics -placement
}

# ======================================================================
# Root delays
# ======================================================================

# Buffers go in one at a time right behind the port, each stacked a row
# above the last, until the middle of the slow corner spread is nearest
# the target.
proc spread_middle {port} {
  expr {[tcl::mathop::+ {*}[clock_spread $port slow]] / 2.0}
}

proc delay_root {port} {
  global latency_target root_delay_cell root_delay_sizes root_delay_most row_height dbu
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  lassign [port_centre $port] x y
  set core_y [[[ord::get_db_block] getCoreArea] yMin]

  set middle [spread_middle $port]
  set added  {}
  while {$middle < $latency_target} {
    if {[llength $added] == $root_delay_most} {
      error "$port: $root_delay_most root buffers reach only $middle ns"
    }
    set location [list [expr {double($x) / $dbu}] \
                       [expr {double($core_y) / $dbu + ([llength $added] + 0.5) * $row_height}]]
    lappend added [insert_buffer -buffer_cell $root_delay_cell -net [$net getName] -location $location \
                     -buffer_name ${port}_root_delay -net_name ${port}_root_delay]
    set before $middle
    set middle [spread_middle $port]
  }

  # The last buffer sets the step. Each of its sizes is tried, and the
  # one that brings the middle nearest the target stays, or none if
  # the middle was nearest without it.
  if {[llength $added]} {
    set last  [lindex $added end]
    set best  $root_delay_cell
    set error [expr {abs($middle - $latency_target)}]
    foreach size $root_delay_sizes {
      replace_cell $last $size
      set trial [expr {abs([spread_middle $port] - $latency_target)}]
      puts [format "root delay of %s: last buffer %s gives %.4f ns from the target" $port $size $trial]
      if {$trial < $error} {
        set best  $size
        set error $trial
      }
    }
    replace_cell $last $best
    if {abs($before - $latency_target) < $error} {
      remove_buffers $last
      set added [lrange $added 0 end-1]
    }
  }
  foreach buffer $added {
    set_dont_touch $buffer
  }
  llength $added
}

foreach port {clk cfg_clk} {
  puts "root delay of $port: [delay_root $port] buffers"
}

# ======================================================================
# Timing repair behind the tree
# ======================================================================

read_constraints $sdc_func 1
estimate_parasitics -placement

repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

# Setup repair may leave a weak cell on a long wire behind it.
repair_design -slew_margin $design_margin -cap_margin $design_margin

detailed_placement
check_placement

connect_supplies
check_supplies

# ======================================================================
# Results
# ======================================================================

read_constraints $sdc_func
estimate_parasitics -placement

report_clock_trees   $build/reports/cts_clocks.txt $timing_corners
report_slack_summary $build/reports/cts_timing     $timing_corners

write_db  $build/cts.odb
write_def $build/cts.def
