# ----------------------------------------------------------------------
# grid.tcl    Power grid on Metal1, Metal5 and TopMetal1
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] supplies.tcl]
set_thread_count $threads

read_db $build/scan_replace.odb

# ======================================================================
# Supply connections
# ======================================================================

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# The TopMetal1 straps are the block's supply pins. Nothing is drawn on
# TopMetal2, which belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width \
  -pitch $strap_top_pitch -offset $strap_top_offset -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ======================================================================
# SRAM grid
# ======================================================================

# The Metal5 straps lie over the SRAMs, across their upright Metal4
# supply pins. Over the cells they run parallel to the rails and join
# nothing, and the grid builder refuses them there (channels it cannot
# repair), so the rails rise straight to TopMetal1. The SRAM grid's
# margin is 1 um inside the halo, so the outermost rail of a cut row,
# which reaches just into the halo, keeps its vias.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -grid_over_boundary -halo [expr {$halo - 1.0}]

add_pdn_stripe -grid sram -layer Metal5 -width $strap5_width \
  -pitch $strap5_pitch -offset $strap5_offset

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ======================================================================
# Every supply pin on the grid
# ======================================================================

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/reports/grid_$net.rpt
}

write_db  $build/grid.odb
write_def $build/grid.def
