# ----------------------------------------------------------------------
# route_timing.tcl    Extracted timing for one mode at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] constraint_check.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $threads

set mode   $::env(MODE)
set corner $::env(CORNER)

# The flow repairs at slow and fast, and reports typical too
dict set corner_libs typical [concat $cell_libs/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap sram $srams { string cat $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib }]]
dict set rc_spread typical 1.0
set sdc    [dict get [dict create func $sdc_func shift $sdc_shift] $mode]
set prefix $build/reports/route_timing_${mode}_$corner

# ======================================================================
# Routed block at one corner
# ======================================================================

# The block is read from its LEF views and DEF, so that vias keep the
# resistance that the technology LEF gives them.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_corners [list $corner]
read_def $build/final.def

# ======================================================================
# Parasitics
# ======================================================================

# The extraction is scaled to the corner in the SPEF's capacitance
# unit.
extract_parasitics -ext_model_file $rcx_rules
write_spef $prefix.spef
set file [open $prefix.spef]
set text [read $file]
close $file
set scale [dict get $rc_spread $corner]
set file [open $prefix.spef w]
puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
close $file
unset text
read_spef $prefix.spef
file delete $prefix.spef

read_constraints $sdc

# ======================================================================
# Constraint coverage
# ======================================================================

check_constraints $prefix.check_setup.txt "in $mode mode at $corner" [expr {$mode eq "func"}]

# ======================================================================
# Slack, paths and clocks
# ======================================================================

report_worst_slack -max -digits 3 >  $prefix.txt
report_wns         -max -digits 3 >> $prefix.txt
report_tns         -max -digits 3 >> $prefix.txt
report_worst_slack -min -digits 3 >> $prefix.txt
report_wns         -min -digits 3 >> $prefix.txt
report_tns         -min -digits 3 >> $prefix.txt

foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -sort_by_slack -group_path_count $report_paths \
    -endpoint_path_count 1 -digits 3 -fields {slew capacitance fanout} > $prefix.${name}_paths.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $prefix.limits.txt

report_clock_trees $prefix.clocks.txt [list $corner]

# ======================================================================
# Paths between the two clocks
# ======================================================================

# Worst setup and hold slack from clk to cfg_clk and back, with the pin
# offset that the SDC allows for in the uncertainty of these paths.
if {$mode eq "func"} {
  set file [open $prefix.crossings.txt w]
  puts $file [format "%-8s %-8s %-6s %10s  %s" from to check slack_ns endpoint]
  foreach {from to} {clk cfg_clk cfg_clk clk} {
    foreach {side name} {max setup min hold} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                   -path_delay $side -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "no $name path from $from to $to at $corner"
      }
      set path [lindex $paths 0]
      puts $file [format "%-8s %-8s %-6s %10.3f  %s" $from $to $name \
                    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $file
}
