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
# closest the kit offers to the cells' -40 C. The cell library is the
# platform's copy, which sign-off reads: the kit's later revision read
# 0.18 ns more setup delay on the worst path of the 1.0 layout.
set cell_libs  $platform/lib
set corner_libs [dict create \
  slow [concat $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib \
               [lmap sram $srams { string cat $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib }]] \
  fast [concat $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib \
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

# Core held at the size of releases 1.4 to 1.6, so that the outline and
# every pin offset stay where the chip's floorplan has them. The area
# above must fit inside it.
set core_size_um     {1692.96 2540.16}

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

# The vertex unit is fenced over the previous-row macro's pin side for
# placement, from the macro's west end and bottom edge. The fence holds
# its cells at about 60% density.
set vertex_cells        $build/synth/vertex_cells.txt
set vertex_fence_width  1000.0
set vertex_fence_depth  370.0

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
# Spare cells
# ======================================================================

# Clusters of the mix below stand on a grid over the standard-cell
# area, leaving out squares that logic fills to under a tenth, with a
# second cluster in each square where the control, setup, raster and
# lane logic fills over a third of it. Every logic
# cell must lie within spare_distance of a cluster's centre. A route of
# that reach, up to 212 um along the routing directions, adds about
# 37 fF, which costs a drive-1 spare about 0.25 ns at the slow corner, a
# small share of the 8.3 ns period for a gate or two of a later fix.
# Clusters are placed for a tenth less, since the cells around them
# still move in placement and repair.
set spare_mix          [file join [file dirname [info script]] spare_mix.txt]
set spare_pitch        190.0
set spare_distance     150.0
set spare_place_reach  135.0
set spare_dense_share  0.33
set spare_empty_share  0.1
set spare_units        {control setup raster zbuf}
set spare_dense_cells  $build/synth/dense_cells.txt
set spare_tie_loads    8

# The register file's flops stand in the front channel as well as in
# the south strip, and clk flops stand in the strip too, so a cluster
# with this many flops of the other clock within reach gets one flop on
# that clock.
set spare_clock_flops  8
set spare_channel_gap  10.0

# Spare flops stand behind spare clock gates, one for each region of at
# most this many flops of one clock, so that opening one for a fix
# restarts only its region. The gates stand by the clock entry in rows
# above the unit group gates, this many to a row at this pitch.
set spare_gate_flops   16
set spare_gate_columns 9
set spare_gate_pitch   9.6

# The outline counts the spares before they exist: one cluster for each
# grid square of the area left beside the macros, and a share more for
# the dense squares and the cells that the grid leaves too far away.
set spare_plan_extra   0.5

# ======================================================================
# Placement and timing
# ======================================================================

set place_density    0.62
set place_seed       1
set report_paths     10

# ======================================================================
# Parasitics
# ======================================================================

# Extraction rules of the open flow's platform, which are nominal. From
# the clock tree on, wire estimates follow them. The corners take the
# spread of the kit's other rule sets on capacitance.
set rcx_rules          $platform/IHP_rcx_patterns.rules
set rc_spread          {slow 1.12 fast 0.88}

# ======================================================================
# Clock tree
# ======================================================================

# The four unit group gates are the cells of the gate wrappers. They
# stand fixed in the rows just north of the clk entry, so that only the
# root and the ungated registers' branch run while a group is idle.
set unit_gate_cell     gate
set unit_gate_count    4
set unit_gate_row      2
set unit_gate_pitch    9.6

# Clock trunks, the nets that reach no register or SRAM, run on
# Metal4 and above, out of the crowded lower layers, so that routing
# neither lengthens nor detours them.
set clock_trunk_layers Metal4-TopMetal1

# IHP's fanout limit of 8 binds the leaves of the tree too. The skew
# limit leaves room for routing and for the 5% derates, which spread a
# 2.35 ns arrival by another 0.24 ns against the 0.6 ns budget.
set cts_cluster_size   8
set cts_max_skew       0.08

# The tree is built of buffers of size 4 and up. With the smaller ones
# allowed, the branches behind the synthesized clock gates started with
# a size 2 buffer on wires of up to 180 um, and these branches made
# both ends of the routed spread.
set cts_buffers        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Each clock root gets buffers in series until the middle of its
# arrival spread at the slow corner, derates included and spare flops
# among the sinks, reaches its target, so that abutted copies balance.
# The last two are sized for a finer step. The targets come from the
# routed trees, which read the spread 0.2 to 0.3 ns later than the
# estimates here.
set latency_targets    {clk 2.14 cfg_clk 2.11}
set root_delay_cell    sg13g2_buf_2
set root_delay_sizes   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set root_delay_most    24

# ======================================================================
# Timing repair
# ======================================================================

set timing_corners     {slow fast}
set setup_margin       0.05
set hold_margin        0.03

# Share of each slew and capacitance limit, in percent, kept in hand
# for what extraction adds to the estimates
set design_margin      10

# Repair rounds on the global routes, each followed by a new route of
# the nets that it touched
set route_repair_rounds 3

# Hold uncertainty at the SRAM clock pins during repair: the SDC's
# 0.05 ns and a margin of 0.1 ns.
set sram_hold_uncertainty 0.15

# ======================================================================
# Global routing
# ======================================================================

# Signals start on Metal2, because Metal1 holds the rails and the cells'
# pins.
set route_bottom_layer Metal2

# Capacity kept back on each layer. Metal2 is the cells' pin access
# layer, and crowding it slows detailed routing most.
set route_adjustments {
  Metal2    0.65
  Metal3    0.50
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.15
}

# Antenna repair with the kit's diode, below the LEF's ratios by the
# margin in percent
set antenna_cell       sg13g2_antennanp
set antenna_margin     10

# ======================================================================
# Detailed routing
# ======================================================================

# A route that has not closed by then stops with its violations, for
# its congestion and paths to be read.
set route_time_limit   1800

# Rounds in which the nets that the detailed router's report names are
# ripped up and routed again on new guides
set route_cleanup_rounds 3

# ======================================================================
# Repair on the routed block
# ======================================================================

# The last repair's own extraction reads setup slack at the slow corner
# 0.25 to 0.45 ns better than the flow's extracted reports, which scale
# capacitance by 1.12, and close to the sign-off figure. It aims at
# 0.4 ns, so that the reports stay met too.
set routed_setup_margin 0.4

# ======================================================================
# Finish
# ======================================================================

# Plain fill cells only: the kit's decap cells break rule M1.b.
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
