# ----------------------------------------------------------------------
# settings.tcl    Layout settings of arawana_pir by stage
# ----------------------------------------------------------------------

# ======================================================================
# Design and kit
# ======================================================================

set top        arawana_pir
set build      $::env(FLOW_BUILD)
set netlist    $::env(NETLIST)
set sdc_func   $::env(SDC_FUNC)
set sdc_shift  $::env(SDC_SHIFT)
set threads    $::env(THREADS)

# Technology and cell LEFs of the open flow's platform, which sign-off
# reads too. Its via rules and TopMetal1 pitch differ from the kit's.
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef   $platform/lef/sg13g2_tech.lef
set cell_lef   $platform/lef/sg13g2_stdcell.lef
set srams      {RM_IHPSG13_1P_512x64_c2_bm_bist
                RM_IHPSG13_1P_512x32_c2_bm_bist
                RM_IHPSG13_2P_256x32_c2_bm_bist
                RM_IHPSG13_1P_256x64_c2_bm_bist
                RM_IHPSG13_1P_256x32_c2_bm_bist}
set sram_lefs  [lmap sram $srams { string cat $kit/sg13g2_sram/lef/$sram.lef }]

# The SRAM views are characterised at -55 C for the fast corner, the
# closest the kit offers to the cells' -40 C.
set corner_libs [dict create \
  slow [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               [lmap sram $srams { string cat $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib }]] \
  fast [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               [lmap sram $srams { string cat $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib }]]]

# Wire values for estimates, from the open flow's platform
set rc_file    $platform/setRC.tcl

set site       CoreSite
set site_width 0.48
set row_height 3.78

# ======================================================================
# Floorplan
# ======================================================================

# Outline from the synthesized netlist, after scan replacement
set utilization      0.53
set aspect           1.5
set core_margin_x    4.80
set core_margin_y    7.56

# The scan enable tree is counted as one buffer for every seven sinks
# (fanout 8 per level), added to the exact scan flop growth.
set scan_tree_share  [expr {1.0 / 7.0}]

# Bands from south to north
set halo             20.0
set south_strip      120.0
set front_channel    160.0
set lane_channel     130.0
set stack_gap        40.0
set middle_least     300.0

# Clock entry at the south edge centre, kept clear of macros
set clock_keepout    60.0

# ======================================================================
# Pins
# ======================================================================

set side_pin_layer   Metal3
set side_pin_pitch   2.52
set south_pin_layer  Metal2
set south_pin_pitch  2.88
set clock_pin_gap    11.52

# ======================================================================
# Routing
# ======================================================================

# TopMetal2 belongs to the chip, so nothing of the block goes above
# TopMetal1.
set signal_layers    Metal1-TopMetal1
set top_layer        TopMetal1

# Tracks on the cells' grid: 0.48 um across and 0.42 um along the rows
set track_pitches {
  Metal1    {0.48 0.42}
  Metal2    {0.48 0.42}
  Metal3    {0.48 0.42}
  Metal4    {0.48 0.42}
  Metal5    {0.48 0.42}
  TopMetal1 {2.28 2.28}
}

# ======================================================================
# Power grid
# ======================================================================

# Metal1 rails follow the rows at the cells' own supply width.
set rail_width       0.44

# Metal5 straps run east to west over the SRAMs. A pitch of
# 25.2 um puts a VDD and a VSS strap over every 39 um of an SRAM, so
# each of its Metal4 supply pins is crossed, the short VDD! pins along
# the pin edge included.
set strap5_width     2.2
set strap5_pitch     25.2
set strap5_offset    6.3

# TopMetal1 straps are the block's supply pins, where the chip's
# TopMetal2 straps land. 8 um carries 120 mA at the LEF's 15 mA/um, over
# the whole block's current on one strap, and the 75.6 um pitch keeps
# the Metal1 rails' run to a via stack under 38 um.
set strap_top_width  8.0
set strap_top_pitch  75.6
set strap_top_offset 18.9

# ======================================================================
# Scan
# ======================================================================

set scan_chains        8
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gate         sg13g2_slgcp_1
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# ======================================================================
# Placement and timing
# ======================================================================

set place_density    0.62
set place_seed       1
set report_paths     10
