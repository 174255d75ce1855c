# ----------------------------------------------------------------------
# arawana_pir.toml    Sign-off configuration of the block
# ----------------------------------------------------------------------

include = ["signoff/arawana_pir.block.toml", "signoff/arawana_pir.sources.toml"]

# The kit's extra rules run on one core and take over an hour on a die of
# this size. They run in a configuration of their own (make drc-extra).
[decks]
extra_rules = false
