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

# ======================================================================
# Spare gate roots
# ======================================================================

# The builder pads the spare gates' clock pins to the latency of the other
# root sinks with buffers that serve them alone and run in idle. The gates
# move onto buffers of their own at the tree's first buffer, and the same
# delay goes behind each gate, where its branch stands still.
unset_case_analysis [get_ports scan_en]

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc latest_load {net} {
  set latest 0.0
  foreach iterm [input_loads $net] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set spare_root_cell  sg13g2_buf_4
set spare_delay_cell sg13g2_buf_2
set spare_delay_most 12
set spare_delay_tolerance 0.03

# Arrival at each gate's branch before the move
set branch_arrival [dict create]
foreach inst $spare_gates {
  dict set branch_arrival [$inst getName] [latest_load [output_net $inst]]
}

set roots 0
foreach port {clk cfg_clk} {
  set port_net [[$block findBTerm $port] getNet]
  # The spare roots join the net behind the tree's first buffer. The
  # builder may hang a unit group gate on the port beside that buffer, or
  # put several buffers there, and then they join the port's own net.
  set port_loads [input_loads $port_net]
  set firsts {}
  foreach iterm $port_loads {
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend firsts [$iterm getInst]
    }
  }
  if {![llength $firsts]} {
    error "$port: the port drives no tree buffer"
  }
  if {[llength $firsts] == 1} {
    set first_net [output_net [lindex $firsts 0]]
  } else {
    set first_net $port_net
  }

  # Gates of this clock that the builder put below the first buffer's net
  set gates {}
  foreach inst $spare_gates {
    set net [[$inst findITerm CLK] getNet]
    for {set hops 0} {$hops < 32 && $net ne $first_net} {incr hops} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq $first_net && [[$inst findITerm CLK] getNet] ne $first_net} {
      lappend gates $inst
    }
  }
  if {![llength $gates]} {
    continue
  }

  # New root buffers, eight gates each, on the first buffer's net
  set groups [expr {([llength $gates] + $cts_cluster_size - 1) / $cts_cluster_size}]
  if {[llength [input_loads $first_net]] + $groups > $cts_cluster_size} {
    error "$port: no room for $groups spare root buffers on [$first_net getName]"
  }
  set old_nets {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $gates [expr {$group * $cts_cluster_size}] [expr {($group + 1) * $cts_cluster_size - 1}]]
    set xs [lmap inst $members { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $members { lindex [$inst getLocation] 1 }]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $spare_root_cell] clkbuf_spare_root_${port}_$group]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_spare_root_${port}_$group]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $first_net
    [$buffer findITerm X] connect $net
    foreach inst $members {
      set pin [$inst findITerm CLK]
      lappend old_nets [$pin getNet]
      $pin disconnect
      $pin connect $net
    }
    incr roots
  }

  # Buffers left without loads go, up to the first buffer
  set pending [lsort -unique [lmap net $old_nets { $net getName }]]
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [input_loads $net]] || $net eq $first_net || $net eq $port_net} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
      error "$port: [$net getName] lost its loads but is not driven by a tree buffer"
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    lappend pending [$above getName]
  }
}
estimate_parasitics -placement

# Delay behind each moved gate until its branch is as late as before. Each
# buffer stands at the far end of the gate's wire, among the branch's first
# loads, so that it adds its own delay and leaves the wire's. It takes the
# size that brings the branch nearest its old arrival, and one that does
# not help comes out again.
set delay_buffers 0
foreach inst $spare_gates {
  set name   [$inst getName]
  set target [dict get $branch_arrival $name]
  set net    [output_net $inst]
  set added  0
  set known  {}
  while {$target - [latest_load $net] > $spare_delay_tolerance} {
    if {$added == $spare_delay_most} {
      error "$name: $spare_delay_most delay buffers reach only [latest_load $net] of $target ns"
    }
    set shortfall [expr {$target - [latest_load $net]}]
    set points [lmap iterm [input_loads $net] { [$iterm getInst] getLocation }]
    set location [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]) / $dbu}] \
                       [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]) / $dbu}]]
    insert_buffer -buffer_cell $spare_delay_cell -net [$net getName] -location $location \
      -buffer_name clkbuf_spare_delay_$name -net_name clknet_spare_delay_$name
    set fresh {}
    foreach cell [get_cells -quiet clkbuf_spare_delay_${name}*] {
      if {[get_full_name $cell] ni $known} {
        lappend fresh [get_full_name $cell]
      }
    }
    if {[llength $fresh] != 1} {
      error "$name: [llength $fresh] new delay buffers found after one went in"
    }
    set buffer [$block findInst [lindex $fresh 0]]
    lappend known [$buffer getName]
    set next [output_net $buffer]
    estimate_parasitics -placement

    set best       $spare_delay_cell
    set best_error inf
    foreach size $root_delay_sizes {
      replace_cell [get_cells [$buffer getName]] $size
      set error [expr {abs($target - [latest_load $next])}]
      if {$error < $best_error} {
        set best       $size
        set best_error $error
      }
    }
    replace_cell [get_cells [$buffer getName]] $best
    if {$best_error >= $shortfall} {
      remove_buffers [get_cells [$buffer getName]]
      estimate_parasitics -placement
      set net [output_net $inst]
      foreach kept [lrange $known 0 end-1] {
        set net [output_net [$block findInst $kept]]
      }
      break
    }
    set net $next
    incr added
    incr delay_buffers
  }
  puts [format "%s: branch at %.3f ns, %.3f before the move, %d delay buffers" $name [latest_load $net] $target $added]
}
puts "spare gate roots: $roots buffers added, $removed padding buffers removed, $delay_buffers delay buffers behind the gates"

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

# ======================================================================
# Tree buffers near the spares
# ======================================================================

# A tree buffer that stands beyond the spare placing reach of every
# cluster moves to the point of its driver's and loads' box nearest the
# nearest cluster, so that a metal-only change can reach it without the
# buffer's wires leaving that box.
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
  lindex [nearest_centre $x $y] 0
}

proc nearest_centre {x y} {
  global cluster_points
  set nearest [list inf $x $y]
  foreach point $cluster_points {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$distance < [lindex $nearest 0]} {
      set nearest [list $distance {*}$point]
    }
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
  lassign [nearest_centre $x $y] - centre_x centre_y
  set new_x [expr {min(max($centre_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set new_y [expr {min(max($centre_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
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
  global latency_targets root_delay_cell root_delay_sizes root_delay_most row_height dbu
  set latency_target [dict get $latency_targets $port]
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

  # The last two buffers set the step. Each pair of their sizes is tried,
  # and the pair that brings the middle nearest the target stays, or the
  # last one goes if the middle was nearest without it.
  if {[llength $added]} {
    set last   [lindex $added end]
    set sized  [lrange $added end-1 end]
    set best   [lrepeat [llength $sized] $root_delay_cell]
    set error  [expr {abs($middle - $latency_target)}]
    set trials [lmap size $root_delay_sizes { list $size }]
    if {[llength $sized] == 2} {
      set trials {}
      foreach first $root_delay_sizes {
        foreach second $root_delay_sizes {
          lappend trials [list $first $second]
        }
      }
    }
    foreach sizes $trials {
      foreach buffer $sized size $sizes {
        replace_cell $buffer $size
      }
      set trial [expr {abs([spread_middle $port] - $latency_target)}]
      puts [format "root delay of %s: last buffers %s give %.4f ns from the target" $port [join $sizes " "] $trial]
      if {$trial < $error} {
        set best  $sizes
        set error $trial
      }
    }
    foreach buffer $sized size $best {
      replace_cell $buffer $size
    }
    if {abs($before - $latency_target) < $error} {
      if {[llength $sized] == 2} {
        replace_cell [lindex $sized 0] $root_delay_cell
      }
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
