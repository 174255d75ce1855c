# ----------------------------------------------------------------------
# spare_plan.tcl    Cells, ties and area of one spare cluster
# ----------------------------------------------------------------------

# A reset pin and the diode sit on a tie-high net, so that the flop is
# out of reset and the diode reverse biased like every other input.
set spare_high_pins {RESET_B diode/A}

# Mix lines as {function cell count}
proc spare_mix_lines {} {
  global spare_mix
  set lines {}
  set file [open $spare_mix]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || ![string is integer [lindex $line 2]]} {
      error "unreadable spare mix line: $line"
    }
    lappend lines $line
  }
  close $file
  if {![llength $lines]} {
    error "the spare mix $spare_mix is empty"
  }
  return $lines
}

# Inputs of a cluster that go low and high, and the cluster's area with
# its ties, from the cell masters
proc spare_cluster_plan {} {
  global spare_tie_loads spare_high_pins
  set db  [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set low  0
  set high 0
  set area 0.0
  foreach line [spare_mix_lines] {
    lassign $line function cell count
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare cell $cell is not in the library"
    }
    set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {$pin eq "CLK"} {
        continue
      }
      if {$pin in $spare_high_pins || "$function/$pin" in $spare_high_pins} {
        incr high $count
      } else {
        incr low $count
      }
    }
  }
  set tie_low  [expr {($low + $spare_tie_loads - 1) / $spare_tie_loads}]
  set tie_high [expr {($high + $spare_tie_loads - 1) / $spare_tie_loads}]
  foreach {cell count} [list sg13g2_tielo $tie_low sg13g2_tiehi $tie_high] {
    set master [$db findMaster $cell]
    set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  dict create low $low high $high tie_low $tie_low tie_high $tie_high area $area
}
