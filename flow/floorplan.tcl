# ----------------------------------------------------------------------
# floorplan.tcl    Outline, macro bands, rows and pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# ======================================================================
# Netlist
# ======================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ======================================================================
# Outline from the synthesized area
# ======================================================================

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set sinks      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins $name]]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    incr sinks
  } elseif {$name eq $clock_gate} {
    incr sinks
  }
}
set buffer     [[ord::get_db] findMaster $scan_enable_buffer]
set tree_area  [expr {ceil($sinks * $scan_tree_share) * [master_area $buffer]}]
set start_area [expr {$cell_area + $scan_area + $tree_area + $macro_area}]

# Spare clusters by plan, one for each grid square beside the macros
# with the dense squares' share on top
source [file join [file dirname [info script]] spare_plan.tcl]
set spare_cluster  [spare_cluster_plan]
set free_area      [expr {$start_area / $utilization - $macro_area}]
set spare_clusters [expr {int(ceil((1.0 + $spare_plan_extra) * $free_area / ($spare_pitch * $spare_pitch)))}]
set spare_area     [expr {$spare_clusters * [dict get $spare_cluster area]}]
set start_area     [expr {$start_area + $spare_area}]

# Width to whole sites and height to whole rows, so the aspect ratio
# moves by less than a row over the width.
set core_area   [expr {$start_area / $utilization}]
set core_width  [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

# Held core
lassign $core_size_um held_width held_height
if {$core_width > $held_width || $core_height > $held_height} {
  error [format "the starting area needs a core of %.2f x %.2f um, over the held %.2f x %.2f um" \
           $core_width $core_height $held_width $held_height]
}
set core_width  $held_width
set core_height $held_height

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin_x}]
set die_y1  [expr {$core_y1 + $core_margin_y}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

dict for {layer pitches} $track_pitches {
  lassign $pitches x_pitch y_pitch
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
set_routing_layers -signal $signal_layers

# ======================================================================
# Macros by query
# ======================================================================

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc one_macro {master_name} {
  set found [macros_of $master_name]
  if {[llength $found] != 1} {
    error "expected one instance of $master_name, found [llength $found]"
  }
  lindex $found 0
}

proc macro_size {name} {
  global dbu
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Positions go onto the 5 nm manufacturing grid, rounded towards the
# core so that no macro leaves it.
proc on_grid {value direction} {
  set steps [expr {$value / 0.005}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  format %.3f [expr {$steps * 0.005}]
}

proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set banks [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $banks] != 4} {
  error "expected four z-banks, found [llength $banks]"
}
set horizon [one_macro RM_IHPSG13_2P_256x32_c2_bm_bist]
set heights [one_macro RM_IHPSG13_1P_256x32_c2_bm_bist]
set vertex  [one_macro RM_IHPSG13_1P_256x64_c2_bm_bist]
set shadow  [one_macro RM_IHPSG13_1P_512x32_c2_bm_bist]

# ======================================================================
# Front end band
# ======================================================================

# The first row faces north (MX) and the shadow mask in the second row
# faces south (R0), so these pin edges meet the channel that holds the
# sweep and normal units. The previous-row macro faces north, towards
# the vertex unit's fence and setup.
lassign [macro_size $horizon] horizon_width horizon_height
lassign [macro_size $heights] heights_width heights_height
lassign [macro_size $vertex]  vertex_width  vertex_height
lassign [macro_size $shadow]  shadow_width  shadow_height

set first_pins  [on_grid [expr {$core_y0 + $south_strip + max($horizon_height, $heights_height)}] up]
set second_pins [on_grid [expr {$first_pins + $front_channel}] up]
set front_top   [expr {$second_pins + max($vertex_height, $shadow_height)}]

put_macro $horizon [on_grid $core_x0 up] [on_grid [expr {$first_pins - $horizon_height}] up] MX
put_macro $heights [on_grid [expr {$core_x1 - $heights_width}] down] \
                   [on_grid [expr {$first_pins - $heights_height}] up] MX
put_macro $vertex  [on_grid $core_x0 up] $second_pins MX
put_macro $shadow  [on_grid [expr {$core_x1 - $shadow_width}] down] $second_pins R0

# ======================================================================
# North band
# ======================================================================

# The z-bank stack stands against the east edge. Banks 0 and 2 face
# the lower lane channel, banks 1 and 3 the upper one, and banks 2 and 1
# stand back to back between them.
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_x [on_grid [expr {$core_x1 - $bank_width}] down]

set bank3_y [on_grid [expr {$core_y1 - $bank_height}] down]
set bank1_y [on_grid [expr {$bank3_y - $lane_channel - $bank_height}] down]
set bank2_y [on_grid [expr {$bank1_y - $stack_gap - $bank_height}] down]
set bank0_y [on_grid [expr {$bank2_y - $lane_channel - $bank_height}] down]

put_macro [lindex $banks 0] $bank_x $bank0_y MX
put_macro [lindex $banks 2] $bank_x $bank2_y R0
put_macro [lindex $banks 1] $bank_x $bank1_y MX
put_macro [lindex $banks 3] $bank_x $bank3_y R0

# ======================================================================
# Macro legality
# ======================================================================

set grid  [expr {round(0.005 * $dbu)}]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    error "$name is placed [$inst getOrient], not R0 or MX"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name leaves the core"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "$name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ======================================================================
# Middle band
# ======================================================================

set middle_bottom $front_top
set middle_top    $bank0_y
if {$middle_top - $middle_bottom < $middle_least} {
  error "middle band is [expr {$middle_top - $middle_bottom}] um, under $middle_least um"
}
set middle_centre [expr {($middle_bottom + $middle_top) / 2.0}]

# ======================================================================
# Rows and keep-outs
# ======================================================================

cut_rows -halo_width_x $halo -halo_width_y $halo

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
  }
}

# ======================================================================
# Pins
# ======================================================================

source [file join [file dirname [info script]] pins.tcl]

# ======================================================================
# Results
# ======================================================================

file mkdir $build/reports
set report [open $build/reports/floorplan.txt w]
foreach {label value} [list \
  cell_area_um2       $cell_area \
  scan_growth_um2     $scan_area \
  scan_tree_um2       $tree_area \
  spare_clusters      $spare_clusters \
  spare_cluster_um2   [dict get $spare_cluster area] \
  spare_area_um2      $spare_area \
  macro_area_um2      $macro_area \
  start_area_um2      $start_area \
  core_width_um       $core_width \
  core_height_um      $core_height \
  die_width_um        $die_x1 \
  die_height_um       $die_y1 \
  utilization_pct     [expr {100.0 * $start_area / ($core_width * $core_height)}] \
  aspect              [expr {$core_height / $core_width}] \
  middle_bottom_um    $middle_bottom \
  middle_top_um       $middle_top] {
  puts $report [format "%-20s %12.3f" $label $value]
}
close $report

write_db  $build/floorplan.odb
write_def $build/floorplan.def
