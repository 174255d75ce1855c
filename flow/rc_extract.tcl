# ----------------------------------------------------------------------
# rc_extract.tcl    Flow's extraction of the routed block, kept
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set folder $::env(RC_BUILD)
file mkdir $folder

# ======================================================================
# Routed block
# ======================================================================

# Read as the extracted timing reads it, from the LEF views and DEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $build/final.def

# ======================================================================
# Parasitics at each corner
# ======================================================================

# The nominal extraction is written once and then scaled in the SPEF's
# capacitance unit, exactly as the extracted timing scales it.
extract_parasitics -ext_model_file $rcx_rules
write_spef $folder/flow_typical.spef

set file [open $folder/flow_typical.spef]
set text [read $file]
close $file
foreach {corner scale} $rc_spread {
  set file [open $folder/flow_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
}
