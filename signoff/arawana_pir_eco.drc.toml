# ----------------------------------------------------------------------
# arawana_pir_eco.drc.toml    ECO layout with the kit's extra DRC rules
# ----------------------------------------------------------------------

include = ["signoff/arawana_pir.limits.toml", "signoff/arawana_pir.common.toml"]
design  = "build/eco/design.json"

[files]
synth = "build/eco/flow/patched/arawana_pir.synth.v"
def   = "build/eco/flow/final/arawana_pir.def"
gds   = "build/eco/flow/final/arawana_pir.gds"

[decks]
extra_rules = true
