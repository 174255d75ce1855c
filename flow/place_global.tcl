# ----------------------------------------------------------------------
# place_global.tcl    Timing-driven global placement with stitched chains
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] supplies.tcl]
set_thread_count $threads

foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_db $build/scan_stitch.odb
read_sdc $sdc_func
source $rc_file

# Scan enable buffers join the grid's nets before they are placed.
connect_supplies
check_supplies

global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

write_db  $build/place_global.odb
write_def $build/place_global.def
