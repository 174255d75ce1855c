# ----------------------------------------------------------------------
# place_initial.tcl    First global placement, before stitching
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build/grid.odb

# Scan chains follow this placement, so it is wire driven alone: the
# open scan inputs would mislead a timing driven run.
global_placement -density $place_density -random_seed $place_seed

write_db  $build/place_initial.odb
write_def $build/place_initial.def
