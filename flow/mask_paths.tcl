# ----------------------------------------------------------------------
# mask_paths.tcl    Compare paths of the mask extent, extracted
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $threads

set corner $::env(CORNER)

# Levels of logic after the shadow register that count as its fanout
set shadow_levels 3
set layout $::env(LAYOUT)
set output $::env(OUTPUT)

# ======================================================================
# Routed block at one corner
# ======================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_corners [list $corner]
read_def $layout

# The extraction is scaled to the corner in the SPEF's capacitance unit,
# as in the route timing stage.
extract_parasitics -ext_model_file $rcx_rules
set spef $output.spef
write_spef $spef
set file [open $spef]
set text [read $file]
close $file
set file [open $spef w]
puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $rc_spread $corner] PF"]
close $file
unset text
read_spef $spef
file delete $spef
read_constraints $sdc_func

# ======================================================================
# Registers of the compare
# ======================================================================

proc registers_of {pattern count} {
  set cells [get_cells $pattern]
  if {[llength $cells] != $count} {
    error "expected $count registers for $pattern, found [llength $cells]"
  }
  return $cells
}

set extent [registers_of control.mask_extent_* 17]
set vertex [concat [registers_of normal.form_row* 7] [registers_of normal.form_column* 7]]

# The albedo field of carry[0], bits 16 to 23, takes the gated shadow.
set albedo {}
for {set bit 16} {$bit < 24} {incr bit} {
  set albedo [concat $albedo [registers_of "normal.carry\\\[0\\\]\\\[$bit\\\]*" 1]]
}

# The shadow gate is the first cell of a path that lies in the shadow
# register's fanout, where the compare meets the shadow. Synthesis may
# join the shadow with part of the compare first, so the fanout is
# followed through a few levels of logic, up to the next registers.
set shadow_register [registers_of normal.shadow* 1]
set shadow_gates {}
set front [get_pins -of_objects $shadow_register -filter "direction == output"]
for {set level 0} {$level < $shadow_levels} {incr level} {
  set next {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $front] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name in $shadow_gates} {
      continue
    }
    lappend shadow_gates $name
    if {![get_property $cell is_sequential]} {
      lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  if {![llength $next]} {
    break
  }
  set front $next
}

# ======================================================================
# Worst setup path from each side of the compare
# ======================================================================

# Delays run from the launching clock pin, so they hold the clock-to-output
# delay and leave out the clock tree. The compare ends at the shadow
# gate's input, and the gating runs from there to the D pin.
proc worst_path {from to} {
  global shadow_gates
  with_output_to_variable text {
    report_checks -path_delay max -from $from -to $to -group_path_count 1 -fields {input_pin} -digits 3
  }
  set launch ""
  set gate ""
  foreach line [split $text \n] {
    if {$launch eq "" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock network delay} $line -> time]} {
      set launch $time
    } elseif {$gate eq "" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> time pin cell]
              && [file dirname $pin] in $shadow_gates} {
      set gate "[file dirname $pin] ($cell)"
      set gate_input $time
    }
  }
  if {![regexp {Startpoint: (\S+)} $text -> start]
      || ![regexp {Endpoint: (\S+)} $text -> end]
      || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]
      || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]
      || $launch eq ""} {
    error "unparsed path report from $from to $to:\n$text"
  }
  if {$gate eq ""} {
    error "the worst path meets no shadow gate ($shadow_gates):\n$text"
  }
  dict create start $start end $end slack $slack gate $gate text $text \
    delay [expr {$arrival - $launch}] compare [expr {$gate_input - $launch}] \
    gating [expr {$arrival - $gate_input}]
}

# The report is written only once both paths are read, so that a failed
# run leaves no report for make to take as done.
set rows [list [format "%-7s %-36s %-31s %8s %8s %8s %8s  %s" \
  from start end delay compare gating slack shadow_gate]]
set texts {}
foreach {side registers} [list extent $extent vertex $vertex] {
  set path [worst_path $registers $albedo]
  lappend rows [format "%-7s %-36s %-31s %8.3f %8.3f %8.3f %8.3f  %s" $side \
    [dict get $path start] [dict get $path end] [dict get $path delay] [dict get $path compare] \
    [dict get $path gating] [dict get $path slack] [dict get $path gate]]
  lappend texts [dict get $path text]
}

set file [open $output.paths.txt w]
puts $file [join $texts \n]
close $file
set file [open $output w]
puts $file [join $rows \n]
close $file
