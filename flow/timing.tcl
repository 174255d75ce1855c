# ----------------------------------------------------------------------
# timing.tcl    Placement timing for one mode at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] constraint_check.tcl]
set_thread_count $threads

set mode   $::env(MODE)
set corner $::env(CORNER)
set sdc    [dict get [dict create func $sdc_func shift $sdc_shift] $mode]
set prefix $build/reports/timing_${mode}_$corner

# ======================================================================
# Design at one corner
# ======================================================================

# One corner to a session, as sign-off times them.
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $build/place.odb
read_sdc $sdc
source $rc_file
estimate_parasitics -placement

# ======================================================================
# Constraint coverage
# ======================================================================

# Any finding of the constraint check, an unconstrained endpoint first
# among them, stops the flow.
check_constraints $prefix.check_setup.txt "in $mode mode at $corner" [expr {$mode eq "func"}]

# ======================================================================
# Slack and paths
# ======================================================================

report_worst_slack -max -digits 3 >  $prefix.txt
report_wns         -max -digits 3 >> $prefix.txt
report_tns         -max -digits 3 >> $prefix.txt
report_worst_slack -min -digits 3 >> $prefix.txt
report_wns         -min -digits 3 >> $prefix.txt
report_tns         -min -digits 3 >> $prefix.txt

# The worst paths of all groups lead the reports.
foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -sort_by_slack -group_path_count $report_paths \
    -endpoint_path_count 1 -digits 3 -fields {slew capacitance fanout} > $prefix.${name}_paths.txt
}
