# ----------------------------------------------------------------------
# place.tcl    Repair and legal rows around the spare cells
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] supplies.tcl]
source [file join [file dirname [info script]] regions.tcl]
set_thread_count $threads

foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_db $build/spares.odb
read_sdc $sdc_func
source $rc_file

connect_supplies
check_supplies

# ======================================================================
# Repair and legalization
# ======================================================================

# Nets that synthesis left for layout to buffer, and slew and load
# limits, are repaired on the placed wires.
estimate_parasitics -placement
repair_design
puts "vertex fence: [adopt_cells [[ord::get_db_block] findGroup vertex_cells]] repair buffers adopted"

# Legal rows keep the halos clear for the floorplan check and sign-off.
detailed_placement
check_placement
release_vertex_fence

connect_supplies
check_supplies

write_db      $build/place.odb
write_def     $build/place.def
write_verilog $build/place.v
