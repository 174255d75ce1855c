# ----------------------------------------------------------------------
# power.tcl    Power of the routed block in one workload window
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $threads

set window        $::env(WINDOW)
set dump          $::env(DUMP)
set bench_log     $::env(BENCH_LOG)
set power_corners {typical slow fast}
set prefix        $build/reports/power_$window

# ======================================================================
# Typical corner
# ======================================================================

# The flow repairs at slow and fast only. Power is also reported at the
# kit's typical corner, with the extraction at its nominal value.
dict set corner_libs typical [concat $cell_libs/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap sram $srams { string cat $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib }]]
dict set rc_spread typical 1.0

# ======================================================================
# Routed block
# ======================================================================

# Read from the LEF views and DEF as for the extracted timing, so that
# vias keep the resistance of the technology LEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_corners $power_corners
read_def $build/final.def

# ======================================================================
# Parasitics
# ======================================================================

# One extraction, scaled to each corner in the SPEF's capacitance unit
extract_parasitics -ext_model_file $rcx_rules
write_spef $prefix.spef
set file [open $prefix.spef]
set text [read $file]
close $file
foreach corner $power_corners {
  set file [open $prefix.$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $rc_spread $corner] PF"]
  close $file
  read_spef -corner $corner $prefix.$corner.spef
  file delete $prefix.$corner.spef
}
file delete $prefix.spef
unset text

read_constraints $sdc_func

# ======================================================================
# Activity of the window
# ======================================================================

# Window bounds from the dumping run's own FIGURE lines, in ns
set file [open $bench_log]
set log [read $file]
close $file
foreach bound {start end} {
  if {![regexp -line "^FIGURE ${window}_${bound}_ns (\\d+)\$" $log -> bound_ns]} {
    error "$bench_log gives no ${window}_${bound}_ns"
  }
  set ${bound}_ns $bound_ns
}

# Bounds in the dump's own time steps
set file [open $dump]
set header [read $file 1000]
close $file
if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns)} $header -> step unit]} {
  error "$dump has no time scale"
}
set steps_per_ns [expr {[dict get {fs 1e6 ps 1e3 ns 1.0} $unit] / $step}]

read_vcd -scope power_dump_tb/bench/dut -nets \
  -begin_time [expr {round($start_ns * $steps_per_ns)}] \
  -end_time   [expr {round($end_ns * $steps_per_ns)}] $dump

# ======================================================================
# Power by corner
# ======================================================================

with_output_to_variable annotation { report_activity_annotation }
foreach corner $power_corners {
  report_power -corner $corner -digits 4 > ${prefix}_$corner.txt
  set file [open ${prefix}_$corner.txt a]
  puts $file "\nWindow $window from $start_ns ns to $end_ns ns of $dump\n"
  puts $file "Pins by source of activity"
  puts $file $annotation
  close $file
}

# ======================================================================
# Clocked registers and gates
# ======================================================================

# Share of clk cycles with a clock edge, for the registers of each unit
# and for each clock gate output. Units are the first part of a name.
set edges_per_second [expr {2.0 / ([get_property [get_clocks clk] period] * 1e-9)}]
proc clock_share {pin} {
  global edges_per_second
  expr {[lindex [get_property $pin activity] 0] / $edges_per_second}
}

set registers [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "name == CLK"] {
  regexp {^([^.$]+)} [get_full_name $pin] -> unit
  dict lappend registers $unit [clock_share $pin]
}

set report [open ${prefix}_clocks.txt w]
puts $report [format "%-14s %9s %9s %9s" unit registers clocked share]
foreach unit [lsort [dict keys $registers]] {
  set shares [dict get $registers $unit]
  set clocked [llength [lsearch -all -inline -not -exact -real $shares 0.0]]
  puts $report [format "%-14s %9d %9d %9.3f" $unit [llength $shares] $clocked \
    [expr {[tcl::mathop::+ {*}$shares] / [llength $shares]}]]
}

set inferred {}
puts $report [format "\n%-14s %9s" gate share]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $clock_gate"] -filter "name == GCLK"] {
  set name [file dirname [get_full_name $pin]]
  if {[string match {clockgate*} $name]} {
    lappend inferred [clock_share $pin]
  } else {
    puts $report [format "%-14s %9.3f" [lindex [split $name .] 0] [clock_share $pin]]
  }
}
set open_gates [llength [lsearch -all -inline -not -exact -real $inferred 0.0]]
puts $report [format "%-14s %9.3f  (%d of %d open)" inferred \
  [expr {[tcl::mathop::+ {*}$inferred] / max(1, [llength $inferred])}] $open_gates [llength $inferred]]
close $report
