# ----------------------------------------------------------------------
# arawana_pir.limits.toml    Sign-off limits of the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["dem_*", "ro_*"]
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name    = ["dem_*", "ro_*"]
driver  = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_sweep_posts_per_kcycle"
min    = 990

[[goal]]
figure = "bench_render_triangles_per_kcycle"
min    = 490

# ----------------------------------------------------------------------
# Outline, from 53% starting utilization of the frozen RTL
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 4600000
