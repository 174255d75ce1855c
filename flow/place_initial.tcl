# ----------------------------------------------------------------------
# place_initial.tcl    First global placement, before stitching
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
set_thread_count $threads

read_db $build/grid.odb

# Scan replacement rebuilt the flops, so the fence is drawn after it.
fence_vertex_unit $vertex_cells

# Scan chains follow this placement, so it is wire driven alone: the
# open scan inputs would mislead a timing driven run.
global_placement -density $place_density -random_seed $place_seed

write_db  $build/place_initial.odb
write_def $build/place_initial.def
