# ----------------------------------------------------------------------
# views.tcl    Parasitics and timing model at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] constraint_check.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] view_setup.tcl]
set_thread_count $threads

# With several corners loaded, a timing model gets the slow corner's
# clock to output at every corner, so each corner has a session of its
# own.
set corner $::env(CORNER)

# ======================================================================
# Routed block at one corner
# ======================================================================

read_corners [list $corner]
read_routed_block

# ======================================================================
# Parasitics
# ======================================================================

set spef $views/${top}_$corner.spef
write_corner_spef $corner $spef
read_spef $spef

# ======================================================================
# Timing model
# ======================================================================

read_constraints $views/$top.views.sdc
check_constraints $views/logs/views_$corner.check_setup.txt "at $corner" 1

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
