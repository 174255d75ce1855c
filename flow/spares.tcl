# ----------------------------------------------------------------------
# spares.tcl    Spare cell clusters after global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]
set_thread_count $threads

read_db $build/place_global.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ======================================================================
# Keep-outs
# ======================================================================

# Macro halos
set keepouts {}
set halos {}
set halo_dbu [um $halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
}
set keepouts $halos

# The chained buses run from the west pins to the east pins at their
# height, so their band stays free over the whole width.
set chain_ys {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(dem|ro)_(in|out)_} [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend chain_ys [$box yMin] [$box yMax]
  }
}
if {![llength $chain_ys]} {
  error "no chained ports found"
}
set channel_y0 [expr {[tcl::mathfunc::min {*}$chain_ys] - [um $spare_channel_gap]}]
set channel_y1 [expr {[tcl::mathfunc::max {*}$chain_ys] + [um $spare_channel_gap]}]
lappend keepouts [list [$core xMin] $channel_y0 [$core xMax] $channel_y1]

# The clock entry, where the unit group gates and root buffers stand
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x   [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
lappend keepouts [list [expr {$clock_x - [um $clock_keepout]}] [$core yMin] \
                       [expr {$clock_x + [um $clock_keepout]}] [expr {[$core yMin] + [um $clock_keepout]}]]

proc in_keepout {x0 y0 x1 y1} {
  global keepouts
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# The vertex unit's fence admits only its group, so a cluster stands
# wholly inside it, and joins the group, or wholly outside.
set fence_group [$block findGroup vertex_cells]
set fence_box {}
set region [$block findRegion vertex_side]
if {$region ne "NULL"} {
  set box [lindex [$region getBoundaries] 0]
  set fence_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc fence_side {x0 y0 x1 y1} {
  global fence_box
  if {![llength $fence_box]} {
    return outside
  }
  lassign $fence_box fx0 fy0 fx1 fy1
  if {$x0 >= $fx0 && $x1 <= $fx1 && $y0 >= $fy0 && $y1 <= $fy1} {
    return inside
  }
  if {$x1 <= $fx0 || $x0 >= $fx1 || $y1 <= $fy0 || $y0 >= $fy1} {
    return outside
  }
  return across
}

# ======================================================================
# Rows
# ======================================================================

set row_step [um $row_height]
set site_dbu [um $site_width]
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]

# ======================================================================
# Cluster contents
# ======================================================================

set plan [spare_cluster_plan]
set members {}
foreach line [spare_mix_lines] {
  lassign $line function cell count
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list ${function}_$index $cell]
  }
}
for {set index 0} {$index < [dict get $plan tie_low]} {incr index} {
  lappend members [list tielo_$index sg13g2_tielo]
}
for {set index 0} {$index < [dict get $plan tie_high]} {incr index} {
  lappend members [list tiehi_$index sg13g2_tiehi]
}

# Two rows of about equal width, widest cells first
set rows_of_cluster {{} {}}
set widths {0 0}
foreach member [lsort -decreasing -command {apply {{a b} {
    global db
    expr {[[$db findMaster [lindex $a 1]] getWidth] - [[$db findMaster [lindex $b 1]] getWidth]}
  }}} $members] {
  set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset rows_of_cluster $side end+1 $member
  lset widths $side [expr {[lindex $widths $side] + [[$db findMaster [lindex $member 1]] getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$widths]

# ======================================================================
# Legal places
# ======================================================================

set taken {}

proc segment_holds {y x0 x1} {
  global segments
  if {![dict exists $segments $y]} {
    return {}
  }
  foreach segment [dict get $segments $y] {
    lassign $segment sx0 sx1 orient
    if {$x0 >= $sx0 && $x1 <= $sx1} {
      return $orient
    }
  }
  return {}
}

proc is_taken {x0 y0 x1 y1} {
  global taken
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# The free place for a cluster nearest a target: each pair of rows
# within reach, at the target's x snapped to sites inside each segment
proc find_place {target_x target_y} {
  global row_ys row_step site_dbu cluster_width segments spare_place_reach
  set reach [um $spare_place_reach]
  set best {}
  set best_cost inf
  foreach y $row_ys {
    if {abs($y + $row_step - $target_y) > $reach} {
      continue
    }
    set top [expr {$y + $row_step}]
    if {![dict exists $segments $top]} {
      continue
    }
    foreach segment [dict get $segments $y] {
      lassign $segment sx0 sx1
      set x [expr {$target_x - $cluster_width / 2}]
      set x [expr {max($sx0, min($x, $sx1 - $cluster_width))}]
      set x [expr {$sx0 + (($x - $sx0) / $site_dbu) * $site_dbu}]
      set x1 [expr {$x + $cluster_width}]
      if {$x < $sx0 || $x1 > $sx1} {
        continue
      }
      set y1 [expr {$top + $row_step}]
      if {[segment_holds $top $x $x1] eq "" || [in_keepout $x $y $x1 $y1] ||
          [is_taken $x $y $x1 $y1] || [fence_side $x $y $x1 $y1] eq "across"} {
        continue
      }
      set cost [expr {hypot($x + $cluster_width / 2 - $target_x, $top - $target_y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  return $best
}

# ======================================================================
# Cluster creation
# ======================================================================

set clusters {}
set south_top [expr {[$core yMin] + [um $south_strip]}]

# Register file flops, by the clock port behind their clock gates
proc clock_port {inst} {
  global clock_gate
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set pin [expr {[[$cell getMaster] getName] eq $clock_gate ? "CLK" : "A"}]
    set net [[$cell findITerm $pin] getNet]
  }
  return {}
}

set flop_points [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm RESET_B] ne "NULL" &&
      ![string match spare_* [$inst getName]]} {
    set port [clock_port $inst]
    if {[dict exists $flop_points $port]} {
      dict lappend flop_points $port [centre_of $inst]
    }
  }
}

# The first flop of a cluster is on cfg_clk in the south strip and on
# clk elsewhere. The second takes the other clock where at least
# spare_clock_flops flops of that clock stand within reach, or the
# clock that a coverage fill asks for.
proc cluster_clocks {y centre_x centre_y want} {
  global south_top row_step flop_points spare_clock_flops spare_distance
  if {$y + $row_step < $south_top} {
    lassign {cfg_clk clk} first other
  } else {
    lassign {clk cfg_clk} first other
  }
  set reach [um $spare_distance]
  set near 0
  foreach point [dict get $flop_points $other] {
    if {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y) <= $reach} {
      incr near
    }
  }
  set second [expr {$near >= $spare_clock_flops || $want eq $other ? $other : $first}]
  list $first $second
}

set clock_nets [dict create clk [[$block findBTerm clk] getNet] cfg_clk [[$block findBTerm cfg_clk] getNet]]

proc make_cluster {x y {want ""}} {
  global db block clusters rows_of_cluster row_step taken cluster_width
  global south_top clock_nets fence_group spare_tie_loads spare_high_pins
  set index  [llength $clusters]
  set prefix [format spare_c%03d $index]
  set clocks [cluster_clocks $y [expr {$x + $cluster_width / 2}] [expr {$y + $row_step}] $want]
  set side   [fence_side $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_step}]]
  set cells  {}

  foreach row {0 1} {
    set row_y [expr {$y + $row * $row_step}]
    set orient [segment_holds $row_y $x [expr {$x + $cluster_width}]]
    set cell_x $x
    foreach member [lindex $rows_of_cluster $row] {
      lassign $member suffix cell
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$suffix]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus LOCKED
      if {$side eq "inside"} {
        $fence_group addInst $inst
      }
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
      lappend cells $inst
    }
  }
  lappend taken [list $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_step}]]

  # Ties: each input but a flop's clock to a tie net of at most the
  # fanout limit, reset pins and the diode high
  set low_loads  {}
  set high_loads {}
  foreach inst $cells {
    set function [lindex [split [$inst getName] _] 2]
    if {$function in {tielo tiehi}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect [dict get $clock_nets [lindex $clocks [lindex [split [$inst getName] _] 3]]]
      } elseif {$pin in $spare_high_pins || "$function/$pin" in $spare_high_pins} {
        lappend high_loads $iterm
      } else {
        lappend low_loads $iterm
      }
    }
  }
  foreach {kind pin loads} [list lo L_LO $low_loads hi L_HI $high_loads] {
    set tie_index 0
    for {set first 0} {$first < [llength $loads]} {incr first $spare_tie_loads} {
      set tie [$block findInst ${prefix}_tie${kind}_$tie_index]
      if {$tie eq "NULL"} {
        error "$prefix has too few tie$kind cells"
      }
      set net [odb::dbNet_create $block ${prefix}_${kind}_$tie_index]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $loads $first [expr {$first + $spare_tie_loads - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr tie_index
    }
  }

  # Gates and ties stay as made. Flops wait for the clock tree, which
  # refuses a sink that it may not touch.
  foreach inst $cells {
    if {[lindex [split [$inst getName] _] 2] ne "flop"} {
      $inst setDoNotTouch 1
    }
  }

  lassign [list [expr {$x + $cluster_width / 2}] [expr {$y + $row_step}]] centre_x centre_y
  lappend clusters [list $prefix $centre_x $centre_y [lsort -unique $clocks]]
}

proc place_cluster {target_x target_y {want ""}} {
  set place [find_place $target_x $target_y]
  if {![llength $place]} {
    return 0
  }
  make_cluster {*}$place $want
  return 1
}

# ======================================================================
# Grid
# ======================================================================

set pitch [um $spare_pitch]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows    [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x  [expr {double([$core dx]) / $columns}]
set step_y  [expr {double([$core dy]) / $rows}]

# Dense unit cells by grid square, from the global placement
set dense [dict create]
set listed [open $spare_dense_cells]
foreach name [split [read $listed] "\n"] {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign [centre_of $inst] x y
  set key [list [expr {int(($x - [$core xMin]) / $step_x)}] [expr {int(($y - [$core yMin]) / $step_y)}]]
  set box [$inst getBBox]
  dict lappend dense $key [list $x $y [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]]
}
close $listed

# Logic cell area by grid square, since a square that global placement
# left nearly empty gets its cluster only where coverage asks for one
set filled [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre_of $inst] x y
  set key [list [expr {int(($x - [$core xMin]) / $step_x)}] [expr {int(($y - [$core yMin]) / $step_y)}]]
  set box [$inst getBBox]
  dict incr filled $key [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / 1000}]
}

set grid_clusters  0
set dense_clusters 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    set key [list $column $row]
    set area [expr {[dict exists $filled $key] ? [dict get $filled $key] * 1000.0 : 0.0}]
    if {[in_keepout [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]] ||
        $area < $spare_empty_share * $step_x * $step_y} {
      continue
    }
    incr grid_clusters [place_cluster $x $y]

    # A second cluster at the dense cells' centre of mass, or half a
    # step away where that is the grid point itself
    if {![dict exists $dense $key]} {
      continue
    }
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach cell [dict get $dense $key] {
      lassign $cell cell_x cell_y cell_area
      set area  [expr {$area + $cell_area}]
      set sum_x [expr {$sum_x + $cell_x * $cell_area}]
      set sum_y [expr {$sum_y + $cell_y * $cell_area}]
    }
    if {$area < $spare_dense_share * $step_x * $step_y} {
      continue
    }
    set dense_x [expr {round($sum_x / $area)}]
    set dense_y [expr {round($sum_y / $area)}]
    if {hypot($dense_x - $x, $dense_y - $y) < 0.25 * $step_x} {
      set dense_x [expr {round($x + 0.5 * $step_x * ($dense_x >= $x ? 1 : -1))}]
    }
    incr dense_clusters [place_cluster $dense_x $dense_y]
  }
}

# ======================================================================
# Coverage
# ======================================================================

# Logic cells farther than the placing reach from every cluster get a
# cluster at the middle of the uncovered cells around the farthest one.
# A cell that global placement left over a macro or its halo is taken at
# the nearest edge of the halo, where legalization will put it.
proc in_halo {x y} {
  global halos
  foreach box $halos {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      return 1
    }
  }
  return 0
}

proc outside_halos {x y} {
  global halos core
  if {![in_halo $x $y]} {
    return [list $x $y]
  }
  set best {}
  set best_move inf
  foreach box $halos {
    lassign $box bx0 by0 bx1 by1
    if {!($x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1)} {
      continue
    }
    foreach point [list [list [expr {$bx0 - 1}] $y] [list [expr {$bx1 + 1}] $y] \
                        [list $x [expr {$by0 - 1}]] [list $x [expr {$by1 + 1}]]] {
      lassign $point px py
      set move [expr {abs($px - $x) + abs($py - $y)}]
      if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax] ||
          [in_halo $px $py] || $move >= $best_move} {
        continue
      }
      set best $point
      set best_move $move
    }
  }
  expr {[llength $best] ? $best : [list $x $y]}
}

set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  lappend logic [outside_halos {*}[centre_of $inst]]
}

# The clock tree stage buffers every port at its pin, so the pins count
# as logic too.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  lappend logic [list $x $y]
}

proc uncovered {points {port ""}} {
  global clusters spare_place_reach
  set reach [um $spare_place_reach]
  set far {}
  foreach point $points {
    lassign $point x y
    set nearest inf
    foreach cluster $clusters {
      if {$port ne "" && $port ni [lindex $cluster 3]} {
        continue
      }
      set distance [expr {hypot($x - [lindex $cluster 1], $y - [lindex $cluster 2])}]
      if {$distance < $nearest} {
        set nearest $distance
        if {$nearest <= $reach} {
          break
        }
      }
    }
    if {$nearest > $reach} {
      lappend far [list $x $y $nearest]
    }
  }
  return $far
}

# The same for the flops of each clock and the spare flops of that clock
proc fill_coverage {points port} {
  global dbu spare_place_reach clusters
  set reach [um $spare_place_reach]
  set added 0
  set far [uncovered $points $port]
  while {[llength $far]} {
    set worst [lindex [lsort -real -decreasing -index 2 $far] 0]
    lassign $worst worst_x worst_y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach point $far {
      lassign $point x y
      if {hypot($x - $worst_x, $y - $worst_y) <= $reach} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    set before [llength $clusters]
    place_cluster [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $port
    if {[llength $clusters] == $before} {
      place_cluster $worst_x $worst_y $port
    }
    if {[llength $clusters] == $before} {
      error [format "no place for a spare cluster near %.1f %.1f um" \
               [expr {double($worst_x) / $dbu}] [expr {double($worst_y) / $dbu}]]
    }
    incr added
    if {$added > 100} {
      error "coverage needs over 100 more spare clusters"
    }
    set far [uncovered $points $port]
  }
  return $added
}

set fill_clusters [fill_coverage $logic ""]
foreach port {clk cfg_clk} {
  set points [lmap point [dict get $flop_points $port] { outside_halos {*}$point }]
  incr fill_clusters [fill_coverage $points $port]
}

# ======================================================================
# Spare clock gates
# ======================================================================

# Each spare flop is a sink behind a spare clock gate of its clock, so
# that the spare pool stands still in every functional cycle. A gate
# serves one region of at most spare_gate_flops flops, which bisection
# of the clock's spare flops along the longer side gives. Its functional
# enable is on a tie-low net of its own and its test enable on scan_en,
# as on every gate, so that scan shift clocks each flop. A tie-high cell
# beside it drives an open net, onto which a later metal-only fix moves
# the enable to open the gate. The gates stand by the clock entry; the
# clock tree stage places them beside the unit group gates.
proc region_split {flops limit} {
  if {[llength $flops] <= $limit} {
    return [list $flops]
  }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  set half [expr {[llength $sorted] / 2}]
  concat [region_split [lrange $sorted 0 $half-1] $limit] [region_split [lrange $sorted $half end] $limit]
}

set gate_regions {}
foreach port {clk cfg_clk} {
  set flops {}
  foreach iterm [[dict get $clock_nets $port] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^spare_c\d+_flop_\d+$} [$inst getName]]} {
      lappend flops [list $inst {*}[centre_of $inst]]
    }
  }
  foreach region [region_split $flops $spare_gate_flops] {
    lappend gate_regions [list $port $region]
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set gate_x      [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set se_net      NULL
set se_nets     {}
set gate_report {}
foreach entry $gate_regions {
  lassign $entry port region
  set index  [llength $gate_report]
  set prefix [format spare_g%02d $index]
  set column [expr {$index % $spare_gate_columns}]
  set row    [expr {$unit_gate_row + 1 + $index / $spare_gate_columns}]
  set x [expr {round($gate_x + ($column - ($spare_gate_columns - 1) / 2.0) * [um $spare_gate_pitch])}]
  set y [expr {[$core yMin] + $row * $row_step}]

  set gate  [odb::dbInst_create $block [$db findMaster $clock_gate] ${prefix}_cgate_0]
  set low   [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo_0]
  set high  [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi_0]
  set cell_x $x
  foreach inst [list $gate $low $high] {
    set orient [segment_holds $y $cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]]
    if {$orient ne ""} {
      $inst setOrient $orient
    }
    $inst setLocation $cell_x $y
    $inst setPlacementStatus PLACED
    set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
  }

  # Enables: tie-low on GATE, scan_en through a buffer for each eight
  set low_net [odb::dbNet_create $block ${prefix}_lo_0]
  [$low findITerm L_LO] connect $low_net
  [$gate findITerm GATE] connect $low_net
  $low_net setDoNotTouch 1
  set high_net [odb::dbNet_create $block ${prefix}_hi_0]
  [$high findITerm L_HI] connect $high_net
  $high_net setDoNotTouch 1
  if {$index % $scan_enable_fanout == 0} {
    set se_buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] ${prefix}_sebuf_0]
    $se_buffer setLocation $x [expr {$y + $row_step}]
    $se_buffer setPlacementStatus PLACED
    set se_net [odb::dbNet_create $block ${prefix}_se_0]
    $scan_enable setDoNotTouch 0
    [$se_buffer findITerm A] connect $scan_enable
    $scan_enable setDoNotTouch 1
    [$se_buffer findITerm X] connect $se_net
    $se_buffer setDoNotTouch 1
    lappend se_nets $se_net
  }
  [$gate findITerm SCE] connect $se_net

  # Clocks: the gate on its port's net, its flops on the gated net
  [$gate findITerm CLK] connect [dict get $clock_nets $port]
  set gclk [odb::dbNet_create $block ${prefix}_gclk]
  [$gate findITerm GCLK] connect $gclk
  foreach flop $region {
    set clock_pin [[lindex $flop 0] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $gclk
  }
  foreach inst [list $low $high] {
    $inst setDoNotTouch 1
  }
  lappend gate_report [list $prefix $port [llength $region]]
}
foreach net $se_nets {
  $net setDoNotTouch 1
}
if {![llength $gate_report]} {
  error "no spare flop found for a spare clock gate"
}

# ======================================================================
# Results
# ======================================================================

set area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
    incr spare_cells
  }
}
set report [open $build/reports/spares.txt w]
foreach {label value} [list \
  clusters          [llength $clusters] \
  grid_clusters     $grid_clusters \
  dense_clusters    $dense_clusters \
  filled_clusters   $fill_clusters \
  cfg_clk_clusters  [llength [lsearch -all -index 3 $clusters cfg_clk]] \
  mixed_clusters    [llength [lsearch -all -index 3 $clusters {cfg_clk clk}]] \
  spare_cells       $spare_cells \
  spare_area_um2    [format %.1f $area] \
  cluster_width_um  [format %.2f [expr {double($cluster_width) / $dbu}]] \
  spare_gates       [llength $gate_report]] {
  puts $report [format "%-18s %12s" $label $value]
}
foreach cluster $clusters {
  lassign $cluster prefix x y clock
  puts $report [format "%s  %9.2f %9.2f  %s" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $clock +]]
}
foreach gate $gate_report {
  lassign $gate prefix port flops
  puts $report [format "%s  %-8s %3d flops" $prefix $port $flops]
}
close $report

write_db  $build/spares.odb
write_def $build/spares.def
