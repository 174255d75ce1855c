# ----------------------------------------------------------------------
# power_groups.tcl    Power of one bench window by cell group
# ----------------------------------------------------------------------
#
# Reads the routed block, its extraction at one corner and the bench's
# dump over one window, as the power stage does, and reports the power of
# each group of cells: spare cells, clock tree buffers, clock gates,
# registers and the rest, SRAMs included. The leaf buffers that drive spare flops are
# reported on a line of their own, inside the clock buffers' figure.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $threads

set window    $::env(WINDOW)
set dump      $::env(DUMP)
set bench_log $::env(BENCH_LOG)
set output    $::env(OUTPUT)
set corner    typical
set prefix    $build/reports/power_groups_$window

dict set corner_libs typical [concat $cell_libs/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap sram $srams { string cat $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib }]]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_corners [list $corner]
read_def $build/final.def

# Nominal extraction, as the power stage takes at the typical corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $prefix.spef
read_spef $prefix.spef
file delete $prefix.spef
read_constraints $sdc_func

# The window's bounds, as the bench printed them
set file [open $bench_log]
set log [read $file]
close $file
foreach bound {start end} {
  if {![regexp -line "^FIGURE ${window}_${bound}_ns (\\d+)\$" $log -> bound_ns]} {
    error "$bench_log gives no ${window}_${bound}_ns"
  }
  set ${bound}_ns $bound_ns
}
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
# Groups
# ======================================================================

set block [ord::get_db_block]
set spare_leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[string match spare_* [[$sink getInst] getName]]} {
        lappend spare_leaves [$inst getName]
        break
      }
    }
  }
}

set groups [dict create spare {} clock_buffer {} clock_gate {} register {} other {}]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match spare_* $name]} {
    set group spare
  } elseif {[string match clkbuf_* $name] || [string match *_root_delay* $name]} {
    set group clock_buffer
  } elseif {[string match sg13g2_*lgcp* $cell]} {
    set group clock_gate
  } elseif {[get_property $inst is_sequential]} {
    set group register
  } else {
    set group other
  }
  dict lappend groups $group $inst
}
dict set groups spare_leaf [get_cells $spare_leaves]

# report_power lists one instance a line: internal, switching, leakage,
# total, name. Every line after the header must read so.
proc group_power {cells} {
  global corner
  if {![llength $cells]} {
    return 0.0
  }
  with_output_to_variable text { report_power -corner $corner -instances $cells -digits 6 }
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && [string is double -strict [lindex $fields 3]]} {
      set total [expr {$total + [lindex $fields 3]}]
      incr count
    }
  }
  if {$count != [llength $cells]} {
    error "report_power gave $count lines for [llength $cells] cells"
  }
  return $total
}

set lines [list [format "# %s window, %s corner, from %s ns to %s ns" $window $corner $start_ns $end_ns] \
                [format "%-14s %7s %10s" group cells mw]]
set sum 0.0
foreach group {spare clock_buffer clock_gate register other spare_leaf} {
  set cells [dict get $groups $group]
  set power [group_power $cells]
  if {$group ne "spare_leaf"} {
    set sum [expr {$sum + $power}]
  }
  lappend lines [format "%-14s %7d %10.3f" $group [llength $cells] [expr {$power * 1e3}]]
}
lappend lines [format "%-14s %7s %10.3f" total "" [expr {$sum * 1e3}]]
set file [open $output w]
puts $file [join $lines \n]
close $file
