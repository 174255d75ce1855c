# ----------------------------------------------------------------------
# eco_paths.tcl    Extracted paths through the ECO's registers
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
# Paths into and out of the changed registers
# ======================================================================

set registers [get_cells control.mask_extent_*]
for {set bit 16} {$bit < 24} {incr bit} {
  set registers [concat $registers [get_cells "normal.carry\\\[0\\\]\\\[$bit\\\]*"]]
}
if {[llength $registers] != 25} {
  error "expected 25 changed registers, found [llength $registers]"
}

set file [open $output w]
foreach {side name} {max setup min hold} {
  foreach {direction option} {into -to from -from} {
    with_output_to_variable text {
      report_checks -path_delay $side $option $registers -group_path_count 1 -digits 3
    }
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    puts $file [format "%-6s %-5s %8s  %s -> %s" $name $direction $slack $start $end]
  }
}
close $file
report_checks -path_delay max -to $registers -group_path_count 1 -digits 3 -fields {slew capacitance fanout} > $output.setup_path.txt
