# ----------------------------------------------------------------------
# scan_replace.tcl    Scan flops and clock gate test enables
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build/floorplan.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ======================================================================
# Scan enable net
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

set scan_enable [port_net scan_en]

# ======================================================================
# Flops to scan twins
# ======================================================================

# Each flop is rebuilt on its twin under the same name, with the same
# nets on the shared pins. Scan data inputs stay open until stitching.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name  [$inst getName]
  set twin  [$db findMaster [dict get $scan_twins $master_name]]
  set fresh [odb::dbInst_create $block $twin "${name}.scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$fresh findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $fresh rename $name
  [$fresh findITerm SCE] connect $scan_enable
  dict incr swapped $master_name
}

# ======================================================================
# Clock gate test enables
# ======================================================================

# Synthesis ties the test enable of the gates that it infers low. Every
# gate is moved onto scan_en, so shift clocks reach all flops.
set rewired 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set old_net [$test_enable getNet]
  if {$old_net ne "NULL" && [$old_net getName] eq [$scan_enable getName]} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr rewired
}

# Tie cells and nets left without a load
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# ======================================================================
# Results
# ======================================================================

set report [open $build/reports/scan_replace.txt w]
dict for {master_name count} $swapped {
  puts $report [format "%-18s %6d  to %s" $master_name $count [dict get $scan_twins $master_name]]
}
puts $report [format "%-18s %6d  test enables moved to scan_en" $clock_gate $rewired]
close $report

write_db  $build/scan_replace.odb
write_def $build/scan_replace.def
