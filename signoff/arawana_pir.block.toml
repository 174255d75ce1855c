# ----------------------------------------------------------------------
# arawana_pir.block.toml    Sign-off settings shared by every run
# ----------------------------------------------------------------------

include = ["signoff/arawana_pir.limits.toml", "signoff/arawana_pir.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/arawana_pir.synth.v"
def   = "build/flow/final/arawana_pir.def"
gds   = "build/flow/final/arawana_pir.gds"
