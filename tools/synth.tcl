# ----------------------------------------------------------------------
# synth.tcl    Synthesis of arawana_pir at the slow corner
# ----------------------------------------------------------------------

# ======================================================================
# Inputs
# ======================================================================

set top        $::env(TOP)
set out        $::env(SYNTH_DIR)
set rtl_files  $::env(RTL_FILES)
set sdc_file   $::env(SDC_FUNC)
set pdk        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib   $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set tech_lef   $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set sram_libs  [lsort [glob $pdk/sg13g2_sram/lib/RM_IHPSG13_*_c2_bm_bist_slow_1p08V_125C.lib]]

set_thread_count $::env(THREADS)

# ======================================================================
# Libraries
# ======================================================================

# The cell library goes first, since the first file sets the units.
read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_lef -tech $tech_lef

# Scan flops are placed by the scan insertion step, and the plain gate
# without test enable is never used, so every clock gate can be shifted.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll*
              sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# ======================================================================
# Design
# ======================================================================

# Registers pair by name with the RTL, so the sign-off RTL comparison
# can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, including one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

set_clock_gating -cells sg13g2_slgcp_1

# ======================================================================
# Build
# ======================================================================

# Stages and register hints guide the equivalence proof.
synthesize -stages $out/stages
write_hints $out/stages

# ======================================================================
# Results
# ======================================================================

# Array registers are renamed afterwards (tools/register_names.py), so
# this netlist is not the flow's.
write_netlist $out/$top.gates.v
report_results
report_cell_usage
