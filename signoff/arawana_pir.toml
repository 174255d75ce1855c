# ----------------------------------------------------------------------
# arawana_pir.toml    Sign-off configuration of the block
# ----------------------------------------------------------------------

include = "signoff/arawana_pir.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/arawana_pir.synth.v"
def   = "build/flow/final/arawana_pir.def"
gds   = "build/flow/final/arawana_pir.gds"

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
# Test insertion
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and chains are stitched after placement"

# ----------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------

# The kit's extra rules run on one core and take over an hour on a die of
# this size; they are left to the release run.
[decks]
extra_rules = false
