# ----------------------------------------------------------------------
# power_branches.tcl    Clock tree power by branch over one window
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $threads

set window    $::env(WINDOW)
set dump      $::env(DUMP)
set bench_log $::env(BENCH_LOG)
set output    $::env(OUTPUT)
set corner    typical
set prefix    $build/reports/power_branches_$window

dict set corner_libs typical [concat $cell_libs/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap sram $srams { string cat $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib }]]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_corners [list $corner]
read_def $build/final.def

extract_parasitics -ext_model_file $rcx_rules
write_spef $prefix.spef
read_spef $prefix.spef
file delete $prefix.spef
read_constraints $sdc_func

# Window bounds from the bench log
set file [open $bench_log]
set log [read $file]
close $file
foreach bound {start end} {
  if {![regexp -line "^FIGURE ${window}_${bound}_ns (\\d+)\$" $log -> bound_ns]} {
    error "$bench_log gives no ${window}_${bound}_ns"
  }
  set ${bound}_ns $bound_ns
}
set file [open $dump]
set header [read $file 1000]
close $file
if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns)} $header -> step unit]} {
  error "$dump has no time scale"
}
set steps_per_ns [expr {[dict get {fs 1e6 ps 1e3 ns 1.0} $unit] / $step}]
read_vcd -scope power_dump_tb/bench/dut -nets \
  -begin_time [expr {round($start_ns * $steps_per_ns)}] \
  -end_time   [expr {round($end_ns * $steps_per_ns)}] $dump

# ======================================================================
# Tree walk from each clock port
# ======================================================================

# Every cell met on the way is filed under its clock, whether a clock
# gate stands above it, and its kind. Tree buffers keep their loads so
# that the sinks below each one can be counted after the walk.
set block [ord::get_db_block]
set kind_of  [dict create]
set place_of [dict create]
set loads    [dict create]

proc cell_kind {inst} {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {[string match clkbuf_* $name] || [string match *_root_delay* $name]} {
    return buffer
  } elseif {[regexp {^spare_g[0-9]+_cgate_[0-9]+$} $name]} {
    return spare_gate
  } elseif {[string match *lgcp* [$master getName]]} {
    return gate
  } elseif {[$master isBlock]} {
    return sram
  } elseif {[string match spare_* $name]} {
    return [expr {[$master isSequential] ? "spare_flop" : "spare"}]
  } elseif {[$master isSequential]} {
    return register
  }
  return other
}

proc walk {net clock branch} {
  global kind_of place_of loads
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {$driver ne "" && !([dict exists $loads $driver] && $name in [dict get $loads $driver])} {
      dict lappend loads $driver $name
    }
    if {[dict exists $kind_of $name]} {
      continue
    }
    set kind [cell_kind $inst]
    dict set kind_of $name $kind
    dict set place_of $name [list $clock $branch]
    if {$kind ni {buffer gate spare_gate}} {
      continue
    }
    set below $branch
    if {$branch eq "ungated" && $kind eq "gate"} {
      set below gated
    } elseif {$branch eq "ungated" && $kind eq "spare_gate"} {
      set below spare
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        walk [$output getNet] $clock $below
      }
    }
  }
}

foreach clock {clk cfg_clk} {
  walk [[$block findBTerm $clock] getNet] $clock ungated
}

# Sinks below each cell: registers, spare flops and SRAMs, through gates
proc cone {name} {
  global kind_of loads cones
  if {[dict exists $cones $name]} {
    return [dict get $cones $name]
  }
  set counts [dict create register 0 spare_flop 0 sram 0]
  set kind [dict get $kind_of $name]
  if {[dict exists $counts $kind]} {
    dict set counts $kind 1
  } elseif {[dict exists $loads $name]} {
    foreach load [dict get $loads $name] {
      dict for {key value} [cone $load] {
        dict incr counts $key $value
      }
    }
  }
  dict set cones $name $counts
  return $counts
}
set cones [dict create]

# ======================================================================
# Classes
# ======================================================================

# A tree buffer is a root delay, a leaf (it drives a sink itself) or a
# trunk. Buffers are further split by the sinks of their cone: spare
# flops only, spare flops among others, or none.
proc buffer_class {name} {
  global kind_of loads
  if {[string match *_root_delay* $name]} {
    set role root
  } else {
    set role trunk
    foreach load [dict get $loads $name] {
      if {[dict get $kind_of $load] in {register spare_flop sram other}} {
        set role leaf
      }
    }
  }
  set counts [cone $name]
  set spares [dict get $counts spare_flop]
  set others [expr {[dict get $counts register] + [dict get $counts sram]}]
  if {!$spares} {
    set reach no_spare
  } elseif {!$others} {
    set reach spare_only
  } else {
    set reach spare_mixed
  }
  return "$role $reach"
}

set classes [dict create]
set wire    [dict create]
foreach name [dict keys $kind_of] {
  lassign [dict get $place_of $name] clock branch
  set kind [dict get $kind_of $name]
  if {$kind eq "buffer"} {
    set class "$clock $branch buffer [buffer_class $name]"
  } else {
    set class "$clock $branch $kind - -"
  }
  dict lappend classes $class $name

  # Routed length of the clock net that the cell drives
  set length 0
  foreach iterm [[$block findInst $name] getITerms] {
    if {$kind ni {buffer gate spare_gate} || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set routed [[$iterm getNet] getWire]
    if {$routed ne "NULL"} {
      incr length [$routed getLength]
    }
  }
  dict incr wire $class $length
}

# Clock cells that no walk reached
set missed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $kind_of $name] && [cell_kind $inst] in {buffer gate spare_gate register spare_flop}} {
    lappend missed $name
  }
}

# ======================================================================
# Power
# ======================================================================

# report_power lists one instance a line: internal, switching, leakage,
# total, name
proc cell_power {names} {
  global corner
  set power [dict create]
  if {![llength $names]} {
    return $power
  }
  with_output_to_variable text { report_power -corner $corner -instances [get_cells $names] -digits 6 }
  foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && [string is double -strict [lindex $fields 3]]} {
      dict set power [lindex $fields 4] [lrange $fields 0 3]
    }
  }
  if {[dict size $power] != [llength $names]} {
    error "report_power gave [dict size $power] lines for [llength $names] cells"
  }
  return $power
}

set power [cell_power [concat [dict keys $kind_of] $missed]]
set dbu   [$block getDefUnits]
set lines [list [format "# %s window, %s corner, from %s ns to %s ns" $window $corner $start_ns $end_ns] \
                [format "%-8s %-8s %-11s %-6s %-12s %6s %9s %9s %8s %8s %8s %8s" \
                   clock branch kind role reach cells registers spares wire_um int_mw sw_mw total_mw]]
foreach class [lsort [dict keys $classes]] {
  set names [dict get $classes $class]
  set counts [dict create register 0 spare_flop 0]
  set internal 0.0
  set switching 0.0
  set total 0.0
  foreach name $names {
    lassign [dict get $power $name] cell_internal cell_switching - cell_total
    set internal  [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set total     [expr {$total + $cell_total}]
    if {[dict exists $loads $name]} {
      foreach load [dict get $loads $name] {
        set load_kind [dict get $kind_of $load]
        if {[dict exists $counts $load_kind]} {
          dict incr counts $load_kind
        }
      }
    }
  }
  lappend lines [format "%-8s %-8s %-11s %-6s %-12s %6d %9d %9d %8.0f %8.3f %8.3f %8.3f" {*}$class \
    [llength $names] [dict get $counts register] [dict get $counts spare_flop] \
    [expr {double([dict get $wire $class]) / $dbu}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]
}
# The spare pool: its flops and gates, every cell behind a spare gate and
# the ungated buffers that serve spare flops alone
set pool 0.0
set pool_cells 0
foreach class [dict keys $classes] {
  lassign $class clock branch kind role reach
  if {$branch eq "spare" || $kind in {spare_flop spare_gate} || ($branch eq "ungated" && $reach eq "spare_only")} {
    foreach name [dict get $classes $class] {
      set pool [expr {$pool + [lindex [dict get $power $name] 3]}]
      incr pool_cells
    }
  }
}
lappend lines [format "%-41s %6d %56.3f" "spare pool" $pool_cells [expr {$pool * 1e3}]]
set missed_power 0.0
foreach name $missed {
  set missed_power [expr {$missed_power + [lindex [dict get $power $name] 3]}]
}
lappend lines [format "%-41s %6d %56.3f" "off every tree" [llength $missed] [expr {$missed_power * 1e3}]]

# ======================================================================
# Registers on the ungated branches
# ======================================================================

# Each register that no clock gate stands above is filed under its RTL
# register (the name without bit index and cell suffix), with the leaf
# buffers that clock it. A leaf's power is shared among its sinks, so
# that a group's leaf figure is what its registers cost the tree's last
# level. A register with an enable has one in its cell suffix.
set groups [dict create]
set leaf_of [dict create]
dict for {driver names} $loads {
  foreach name $names {
    dict set leaf_of $name $driver
  }
}
foreach name [dict keys $kind_of] {
  lassign [dict get $place_of $name] clock branch
  if {[dict get $kind_of $name] ne "register" || $branch ne "ungated"} {
    continue
  }
  regsub {\$_.*$} $name {} base
  regsub -all {\\?\[[0-9]+\\?\]} $base {} base
  dict lappend groups "$clock $base" $name
}

proc leaf_share {name} {
  global leaf_of loads power
  if {![dict exists $leaf_of $name]} {
    return 0.0
  }
  set leaf [dict get $leaf_of $name]
  if {![dict exists $power $leaf]} {
    return 0.0
  }
  expr {[lindex [dict get $power $leaf] 3] / [llength [dict get $loads $leaf]]}
}

set rows {}
foreach key [dict keys $groups] {
  set names [dict get $groups $key]
  set register 0.0
  set leaf 0.0
  set leaves {}
  set enables 0
  foreach name $names {
    set register [expr {$register + [lindex [dict get $power $name] 3]}]
    set leaf [expr {$leaf + [leaf_share $name]}]
    if {[dict exists $leaf_of $name]} {
      lappend leaves [dict get $leaf_of $name]
    }
    if {[regexp {\$_[A-Z]*E_} $name]} {
      incr enables
    }
  }
  set enable [expr {$enables == 0 ? "no" : ($enables == [llength $names] ? "yes" : "mixed")}]
  lappend rows [list {*}$key [llength $names] [llength [lsort -unique $leaves]] $enable \
    [expr {$register * 1e3}] [expr {$leaf * 1e3}] [expr {($register + $leaf) * 1e3}]]
}
lappend lines "" [format "# registers on ungated branches, %s window, by RTL register" $window] \
  [format "%-8s %-44s %5s %6s %-6s %8s %8s %8s" clock register bits leaves enable reg_mw leaf_mw total_mw]
set total_register 0.0
set total_leaf 0.0
set total_bits 0
foreach row [lsort -real -decreasing -index 7 $rows] {
  lappend lines [format "%-8s %-44s %5d %6d %-6s %8.4f %8.4f %8.4f" {*}$row]
  set total_register [expr {$total_register + [lindex $row 5]}]
  set total_leaf [expr {$total_leaf + [lindex $row 6]}]
  incr total_bits [lindex $row 2]
}
lappend lines [format "%-8s %-44s %5d %6s %-6s %8.4f %8.4f %8.4f" all "[llength $rows] registers" $total_bits - - \
  $total_register $total_leaf [expr {$total_register + $total_leaf}]]

set file [open $output w]
puts $file [join $lines \n]
close $file
