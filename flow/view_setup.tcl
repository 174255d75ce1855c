# ----------------------------------------------------------------------
# view_setup.tcl    Routed block, corners and constraints of views
# ----------------------------------------------------------------------

set views    $::env(VIEWS_BUILD)
set view_def $views/$top.def

# ======================================================================
# Typical corner
# ======================================================================

# The flow repairs at slow and fast only. The hand-off views add the
# kit's typical corner, with the extraction at its nominal value.
dict set corner_libs typical [concat $cell_libs/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap sram $srams { string cat $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib }]]
dict set rc_spread typical 1.0

# ======================================================================
# Routed block
# ======================================================================

# The views read the copy of the routed DEF in the views folder, so that
# every view of one build comes from the same layout.
proc read_routed_block {} {
  global tech_lef cell_lef sram_lefs view_def
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_def $view_def
}

# Extraction by the platform's rules, scaled to the corner in the SPEF's
# capacitance unit as the flow's extracted timing does
proc write_corner_spef {corner spef} {
  global rcx_rules rc_spread
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef.nominal
  set file [open $spef.nominal]
  set text [read $file]
  close $file
  set file [open $spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $rc_spread $corner] PF"]
  close $file
  file delete $spef.nominal
}

# ======================================================================
# Constraints of the views
# ======================================================================

# Commands of an SDC file, each whole however many lines it spans
proc sdc_commands {path} {
  set file [open $path]
  set commands {}
  set command ""
  foreach line [split [string trimright [read $file] \n] \n] {
    append command $line \n
    if {[info complete $command]} {
      lappend commands $command
      set command ""
    }
  }
  close $file
  return $commands
}

# The functional SDC without its driving cells. A timing model counts
# the driver of the clock port into every arc, so the views are written
# without them and the chip's own drivers take their place.
proc write_views_sdc {source target} {
  set file [open $target w]
  foreach command [sdc_commands $source] {
    if {![regexp {^\s*set_driving_cell\s} $command]} {
      puts -nonewline $file $command
    }
  }
  close $file
}
