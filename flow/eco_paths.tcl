# ----------------------------------------------------------------------
# eco_paths.tcl    Extracted paths through the ECO's nets
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $threads

set corner  $::env(CORNER)
set layout  $::env(LAYOUT)
set output  $::env(OUTPUT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_corners [list $corner]
read_def $layout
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
# Paths through the changed nets
# ======================================================================

# Each net that the ECO created, from the change list
set nets {}
set file [open $::env(ECO_CHANGES)]
foreach line [split [read $file] "\n"] {
  set fields [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[lindex $fields 0] eq "net"} {
    lappend nets [lindex $fields 1]
  }
}
close $file
if {[llength $nets] == 0} {
  error "the change list names no new net"
}

set file [open $output w]
foreach name $nets {
  set pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  if {[llength $pins] == 0} {
    error "net $name has no load"
  }
  foreach {side check} {max setup min hold} {
    with_output_to_variable text {
      report_checks -path_delay $side -through [get_nets $name] -group_path_count 1 -digits 3
    }
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack] || ![regexp {Startpoint: (\S+)} $text -> start] \
        || ![regexp {Endpoint: (\S+)} $text -> end] || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
      error "no $check path through $name"
    }
    puts $file [format "%-6s %-24s arrival %7s  slack %7s  %s -> %s" $check $name $arrival $slack $start $end]
  }
}

# The block's worst setup path, which starts at setup.phase in release 1.4
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 1 -sort_by_slack -digits 3
}
regexp {(-?[0-9.]+)\s+slack} $text -> slack
regexp {Startpoint: (\S+)} $text -> start
regexp {Endpoint: (\S+)} $text -> end
puts $file [format "%-6s %-24s %25s  %s -> %s" setup "worst path" "slack $slack" $start $end]
close $file

report_checks -path_delay max -through [get_nets [lindex $nets end]] -group_path_count 1 -digits 3 \
  -fields {slew capacitance fanout} > $output.setup_path.txt
report_checks -path_delay min -through [get_nets [lindex $nets end]] -group_path_count 1 -digits 3 \
  -fields {slew capacitance fanout} > $output.hold_path.txt
