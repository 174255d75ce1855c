# ----------------------------------------------------------------------
# clock_report.tcl    Clock insertion delay and skew at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] view_setup.tcl]
set_thread_count $threads

set corner $::env(CORNER)

# ======================================================================
# Routed block with its parasitics
# ======================================================================

read_corners [list $corner]
read_routed_block
read_spef $views/${top}_$corner.spef
read_constraints $sdc_func

# The spare clock gates are shut in function mode. With scan_en free, as
# in shift, their flops count among the sinks.
unset_case_analysis [get_ports scan_en]

# ======================================================================
# Arrival at every sink
# ======================================================================

# Sinks are the register clock pins and every SRAM clock pin, both ports
# of the two-port macro included. Each arrival is of the rising edge,
# early and late with the SDC's derates.
set sinks [dict create]
foreach pin [concat [all_registers -clock_pins] [sram_clock_pins]] {
  dict set sinks [get_full_name $pin] $pin
}

set sram_pins [lmap pin [sram_clock_pins] { get_full_name $pin }]

set report [open $views/clocks_$corner.txt w]
puts $report [format "%-8s %-8s %6s %6s %8s %8s %8s %8s" clock corner sinks srams min_ns max_ns mean_ns skew_ns]
foreach clock {clk cfg_clk} {
  set early {}
  set late  {}
  set srams 0
  dict for {name pin} $sinks {
    if {$clock ni [lmap found [get_property $pin clocks] { get_full_name $found }]} {
      continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late  [get_property $pin arrival_max_rise]
    if {$name in $sram_pins} {
      incr srams
    }
  }
  if {![llength $early]} {
    error "$clock reaches no sink"
  }
  set least [tcl::mathfunc::min {*}$early]
  set most  [tcl::mathfunc::max {*}$late]
  set mean  [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
  puts $report [format "%-8s %-8s %6d %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $early] \
    $srams $least $most $mean [expr {$most - $least}]]
}
close $report
