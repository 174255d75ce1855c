# ----------------------------------------------------------------------
# arawana_pir.common.toml    Sign-off settings of every release
# ----------------------------------------------------------------------

patience = 3

# cfg_clk is divided 2:1 from the source of clk outside the block, with
# its rising edges on every other rising edge of clk.
related_clocks = [["clk", "cfg_clk"]]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/arawana_pir.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/arawana_pir.shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------
# Clocks and structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cfg_bresp*", "cfg_rresp*"]
reason = "every access is answered OKAY, as the interface specification states"

[[allow]]
what   = "unread_input"
names  = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers sit at word addresses, so the byte offset is ignored"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[3]"]
reason = "no writable register field reaches above bit 23"

# ----------------------------------------------------------------------
# Test insertion
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and chains are stitched after placement"
