# ----------------------------------------------------------------------
# constraint_check.tcl    Findings of the timer's constraint check
# ----------------------------------------------------------------------

# The spare flops stand behind spare clock gates whose enables are tied
# low, so in function mode the timer finds their clock pins unclocked.
# Where spare_shut is 1, those pins alone may be listed. Any other line
# is a finding.
proc constraint_findings {path spare_shut} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set findings {}
  set spare_pins 0
  set unclocked 0
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {$spare_shut && [regexp {^Warning: There (are|is) [0-9]+ unclocked register/latch pins?\.$} $line]} {
      set unclocked 1
      continue
    }
    if {$unclocked && [regexp {^\s+spare_c[0-9]+_flop_[0-9]+/CLK$} $line]} {
      incr spare_pins
      continue
    }
    set unclocked 0
    lappend findings $line
  }
  list $spare_pins $findings
}

# The check on the loaded design, failing on any finding
proc check_constraints {path what spare_shut} {
  check_setup -verbose > $path
  lassign [constraint_findings $path $spare_shut] spare_pins findings
  if {[llength $findings]} {
    error "constraint check $what: [llength $findings] findings, see $path"
  }
  puts "constraint check $what: clean, $spare_pins spare flop clock pins behind shut spare gates"
}
