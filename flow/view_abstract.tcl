# ----------------------------------------------------------------------
# view_abstract.tcl    Abstract LEF, netlist and constraints of views
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] view_setup.tcl]
set_thread_count $threads

read_routed_block

# ======================================================================
# Abstract and netlist
# ======================================================================

write_abstract_lef $views/$top.lef
write_verilog -remove_cells $fill_cells $views/$top.v

# ======================================================================
# Constraints
# ======================================================================

foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
  file copy -force $sdc $views/$top.$mode.sdc
  file mtime $views/$top.$mode.sdc [clock seconds]
}
write_views_sdc $sdc_func $views/$top.views.sdc
