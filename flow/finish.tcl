# ----------------------------------------------------------------------
# finish.tcl    Fill, supply connections and the final views
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] supplies.tcl]
set_thread_count $threads

read_db $build/route_repair.odb

# ======================================================================
# Fill and supplies
# ======================================================================

filler_placement $fill_cells
check_placement

connect_supplies
check_supplies

# ======================================================================
# Checks on the routed block
# ======================================================================

# The router's checker runs again with the fill in place.
set report $build/reports/final_drc.rpt
detailed_route -check_only -output_drc $report
set file [open $report]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations > 0} {
  error "the routed block has $violations violations: see $report"
}

if {[check_antennas -report_file $build/reports/final_antennas.rpt] > 0} {
  error "antenna violations: see $build/reports/final_antennas.rpt"
}

# ======================================================================
# Final views
# ======================================================================

file mkdir $build/final
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
file copy -force $build/final.def $build/final/$top.def
