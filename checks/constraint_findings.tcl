# ----------------------------------------------------------------------
# constraint_findings.tcl    Findings of a saved constraint check
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow constraint_check.tcl]

lassign $argv path spare_shut
lassign [constraint_findings $path $spare_shut] spare_pins findings
puts "$path: $spare_pins spare flop clock pins passed, [llength $findings] findings"
foreach line $findings {
  puts "  $line"
}
exit [expr {[llength $findings] > 0}]
