# ----------------------------------------------------------------------
# rc_timing.tcl    Endpoint slack of the routed block on one SPEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $threads

set mode   $::env(MODE)
set corner $::env(CORNER)
set spef   $::env(SPEF)
set prefix $::env(RC_PREFIX)
set sdc    [dict get [dict create func $sdc_func shift $sdc_shift] $mode]

# ======================================================================
# Routed block with the given parasitics
# ======================================================================

# An alternative set of Liberty files can stand in for the corner's, to
# compare libraries on one layout.
if {[info exists ::env(LIBERTY)]} {
  dict set corner_libs $corner $::env(LIBERTY)
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_corners [list $corner]
read_def $build/final.def
read_spef $spef
read_constraints $sdc

# ======================================================================
# Slack of every endpoint and the worst paths
# ======================================================================

set report [open $prefix.endpoints.tsv w]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [join [list $side [format %.6f [get_property $path slack]] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] \t]
  }
}
close $report

report_worst_slack -max -digits 4 >  $prefix.txt
report_worst_slack -min -digits 4 >> $prefix.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 4 > $prefix.setup.rpt
if {[info exists ::env(ENDPOINTS)]} {
  foreach endpoint $::env(ENDPOINTS) {
    report_checks -path_delay max -to [get_pins $endpoint] -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 4 >> $prefix.endpoints.rpt
  }
}
