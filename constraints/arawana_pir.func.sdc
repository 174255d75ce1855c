# ----------------------------------------------------------------------
# arawana_pir.func.sdc    Functional mode constraints at 120 MHz
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk     -period  8.333 -waveform {0.0 4.1665} [get_ports clk]

# cfg_clk is divided 2:1 from the source of clk outside the block, so it
# is declared with the same rising edge at 0 and its paths to and from
# clk are timed as synchronous paths.
create_clock -name cfg_clk -period 16.666 -waveform {0.0 8.333}  [get_ports cfg_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# At the block's pins cfg_clk may lag clk by up to 0.5 ns, as a divider
# and its wiring delay it, and lead clk by up to 0.25 ns. The offset adds
# to the uncertainty of the paths between the two clocks only: a lag
# costs hold from clk to cfg_clk and setup from cfg_clk to clk, a lead
# the other two.
set_clock_uncertainty -from [get_clocks clk]     -to [get_clocks cfg_clk] -setup [expr {0.25 + 0.25}]
set_clock_uncertainty -from [get_clocks clk]     -to [get_clocks cfg_clk] -hold  [expr {0.05 + 0.5}]
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk]     -setup [expr {0.25 + 0.5}]
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk]     -hold  [expr {0.05 + 0.25}]

# ======================================================================
# Mode
# ======================================================================

# Scan enable is held low in functional mode, so shift paths through
# the scan flops and clock gate test inputs are not timed at 120 MHz.
set_case_analysis 0 [get_ports scan_en]

# ======================================================================
# Drivers, loads and derates
# ======================================================================

set chain_inputs  [get_ports {dem_in_tdata* dem_in_tvalid dem_in_tlast dem_out_tready
                              ro_in_tdata* ro_in_tvalid ro_in_tlast ro_out_tready}]
set chain_outputs [get_ports {dem_out_tdata* dem_out_tvalid dem_out_tlast dem_in_tready
                              ro_out_tdata* ro_out_tvalid ro_out_tlast ro_in_tready}]
set cfg_inputs    [get_ports {cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid
                              cfg_bready cfg_araddr* cfg_arvalid cfg_rready}]
set cfg_outputs   [get_ports {cfg_awready cfg_wready cfg_bresp* cfg_bvalid cfg_arready
                              cfg_rdata* cfg_rresp* cfg_rvalid cfg_irq}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $chain_inputs
set_load 0.020 [all_outputs]
set_load 0.010 $chain_outputs

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# chained ports
set_input_delay  {*}$core -max 2.9 $chain_inputs
set_input_delay  {*}$core -min 0.0 $chain_inputs
set_output_delay {*}$core -max 2.9 $chain_outputs
set_output_delay {*}$core -min 0.0 $chain_outputs

# AXI4-Lite and interrupt
set_input_delay  {*}$config -max 7.5 $cfg_inputs
set_input_delay  {*}$config -min 0.0 $cfg_inputs
set_output_delay {*}$config -max 7.5 $cfg_outputs
set_output_delay {*}$config -min 0.0 $cfg_outputs

# resets
set_input_delay  {*}$core   -max 4.1665 [get_ports rst_n]
set_input_delay  {*}$core   -min 0.0    [get_ports rst_n]
set_input_delay  {*}$config -max 8.333  [get_ports cfg_rst_n]
set_input_delay  {*}$config -min 0.0    [get_ports cfg_rst_n]

# scan ports, half the core period like every other port
set_input_delay  {*}$core -max 4.1665 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core -min 0.0    [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 4.1665 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0    [get_ports scan_out*]
