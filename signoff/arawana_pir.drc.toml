# ----------------------------------------------------------------------
# arawana_pir.drc.toml    Sign-off with the kit's extra DRC rules
# ----------------------------------------------------------------------

include = ["signoff/arawana_pir.block.toml"]

[decks]
extra_rules = true
