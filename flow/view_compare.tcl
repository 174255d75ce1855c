# ----------------------------------------------------------------------
# view_compare.tcl    Port timing of the netlist or of its model
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] view_setup.tcl]
set_thread_count $threads

set corner  $::env(CORNER)
set source  $::env(SOURCE)
set figures $::env(FIGURES)

# ======================================================================
# Design
# ======================================================================

# Port declarations of the hand-off netlist
proc netlist_ports {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "module $::top" $text]
  set end   [string first "endmodule" $text $start]
  regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} \
    [string range $text $start $end]
}

# The model stands alone in a wrapper of the same ports, so that it is
# timed as a black box in the same way as the netlist.
proc write_model_wrapper {netlist wrapper} {
  set ports [netlist_ports $netlist]
  set file [open $wrapper w]
  puts $file "module ${::top}_model ([join [lmap {line direction range name} $ports { set name }] {, }]);"
  foreach {line direction range name} $ports {
    puts $file "  $direction $range$name;"
  }
  set connections [lmap {line direction range name} $ports { string cat ".$name" "($name)" }]
  puts $file "  $::top block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
}

file mkdir [file dirname $figures]
if {$source eq "netlist"} {
  read_corners [list $corner]
  read_verilog $views/$top.v
  link_design $top
  read_spef $views/${top}_$corner.spef
} else {
  set wrapper [file rootname $figures].wrapper.v
  write_model_wrapper $views/$top.v $wrapper
  read_liberty $::env(MODEL)
  read_verilog $wrapper
  link_design ${top}_model
}

# ======================================================================
# Constraints
# ======================================================================

# The views' SDC without its uncertainty and port budgets. Each port is
# then timed from or to a clock edge at the port itself, so that the
# figures are those of a Liberty arc.
foreach command [sdc_commands $views/$top.views.sdc] {
  if {[regexp {^\s*(set_clock_uncertainty|set_input_delay|set_output_delay|source)\s} $command]} {
    continue
  }
  if {[regexp {at_mean_arrival} $command]} {
    continue
  }
  eval $command
}
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}
set inputs  [dict create]
set outputs [dict create]
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    dict set inputs [get_full_name $port] $port
  }
}
foreach port [all_outputs] {
  dict set outputs [get_full_name $port] $port
}

# ======================================================================
# Port figures
# ======================================================================

# Setup and hold at each input, clock to output at each output, for
# each clock and each edge at the port. With no delay outside the port,
# each figure follows from the slack alone.
proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  lindex $ends 0
}

set report [open $figures w]
puts $report "port,clock,check,edge,value_ns"
foreach clock [all_clocks] {
  set name   [get_full_name $clock]
  set period [get_property $clock period]
  set_input_delay  0.0 -clock $clock [dict values $inputs]
  set_output_delay 0.0 -clock $clock [dict values $outputs]

  foreach port [lsort -dictionary [dict keys $inputs]] {
    foreach edge {rise fall} {
      set path [worst_path -${edge}_from [dict get $inputs $port] -to $clock -path_delay max]
      if {$path ne ""} {
        puts $report [format "%s,%s,setup,%s,%.4f" $port $name $edge [expr {$period - [get_property $path slack]}]]
      }
      set path [worst_path -${edge}_from [dict get $inputs $port] -to $clock -path_delay min]
      if {$path ne ""} {
        puts $report [format "%s,%s,hold,%s,%.4f" $port $name $edge [expr {-[get_property $path slack]}]]
      }
    }
  }

  foreach port [lsort -dictionary [dict keys $outputs]] {
    foreach edge {rise fall} {
      set path [worst_path -from $clock -${edge}_to [dict get $outputs $port] -path_delay max]
      if {$path ne ""} {
        puts $report [format "%s,%s,output_max,%s,%.4f" $port $name $edge [expr {$period - [get_property $path slack]}]]
      }
      set path [worst_path -from $clock -${edge}_to [dict get $outputs $port] -path_delay min]
      if {$path ne ""} {
        puts $report [format "%s,%s,output_min,%s,%.4f" $port $name $edge [get_property $path slack]]
      }
    }
  }

  unset_input_delay  -clock $clock [dict values $inputs]
  unset_output_delay -clock $clock [dict values $outputs]
}
close $report
