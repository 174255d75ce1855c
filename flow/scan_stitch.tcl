# ----------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by location and scan enable tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build/place_initial.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ======================================================================
# Netlist helpers
# ======================================================================

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port that reaches a flop, through clock gates and buffers
proc clock_domain {inst} {
  global clock_gate
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$master eq $clock_gate} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found for [$inst getName]"
}

# Buffers and ties left with nothing to drive, such as those behind the
# RTL's placeholder scan outputs, are removed.
proc remove_idle_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver [driver_of $net]
  if {[llength [$net getITerms]] > 1 || $driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_idle_driver $input
  }
}

# ======================================================================
# Flops by clock domain
# ======================================================================

set scan_masters [dict values $scan_twins]
set domains [dict create clk {} cfg_clk {}]
# Spare flops join no chain: their scan pins stay tied.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [$inst getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {![dict exists $domains $domain]} {
    error "flop [$inst getName] is clocked from $domain"
  }
  dict lappend domains $domain $inst
}

# ======================================================================
# Chain order
# ======================================================================

# Flops are walked in a serpentine over bands one row group high, from
# south to north, and the walk is cut into chains of equal length, so
# each chain covers a compact stretch of the core.
set band [expr {round(10 * $row_height * $dbu)}]
proc serpentine {insts} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc split_even {items parts} {
  set count [llength $items]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

# cfg_clk gets the share of the chains that keeps the longest chain of
# either domain shortest.
set core_flops [llength [dict get $domains clk]]
set cfg_flops  [llength [dict get $domains cfg_clk]]
set best_length inf
for {set share 1} {$share < $scan_chains} {incr share} {
  set length [expr {max(ceil($core_flops / double($scan_chains - $share)), ceil($cfg_flops / double($share)))}]
  if {$length < $best_length} {
    set best_length $length
    set cfg_chains  $share
  }
}
set core_chains [expr {$scan_chains - $cfg_chains}]
set chains [concat [split_even [serpentine [dict get $domains clk]] $core_chains] \
                   [split_even [serpentine [dict get $domains cfg_clk]] $cfg_chains]]

# ======================================================================
# Stitching
# ======================================================================

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
    $q connect $net
  }
  return $net
}

set report [open $build/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  if {![llength $chain]} {
    error "scan chain $index is empty"
  }
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_idle_driver $old_net
  }
  $scan_out connect $previous
  set domain [expr {$index < $core_chains ? "clk" : "cfg_clk"}]
  puts $report [format "chain %d  %-8s %6d flops" $index $domain [llength $chain]]
  incr index
}
close $report

# ======================================================================
# Scan enable tree
# ======================================================================

# Sinks are split by recursive bisection, at whole groups, into groups
# of at most the fanout limit, and each group gets a buffer at its
# centre, level by level, until the port drives few enough.
proc bisect {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {$limit * int(ceil([llength $sorted] / double($limit) / 2))}]
  concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]
}

set scan_enable [port_net scan_en]
set buffer_master [$db findMaster $scan_enable_buffer]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  lappend sinks [list $iterm {*}[centre_of [$iterm getInst]]]
}

set level 0
set buffers 0
while {[llength $sinks] > $scan_enable_fanout} {
  set next {}
  set group_index 0
  foreach group [bisect $sinks $scan_enable_fanout] {
    set name "scan_enable_$level\_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set net    [odb::dbNet_create $block $name]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    set input [$buffer findITerm A]
    lappend next [list $input $x $y]
    incr group_index
    incr buffers
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  $iterm disconnect
  $iterm connect $scan_enable
}

# Repair after the tree rebuffered the port net onto clock gates, so it
# stays as built, with the port behind its buffers.
$scan_enable setDoNotTouch 1

set report [open $build/reports/scan_chains.txt a]
puts $report [format "scan_en  %d buffers in %d levels" $buffers $level]
close $report

write_db  $build/scan_stitch.odb
write_def $build/scan_stitch.def
