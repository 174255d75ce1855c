# ----------------------------------------------------------------------
# arawana_pir_eco.toml    Sign-off of the mask coverage ECO
# ----------------------------------------------------------------------

include = ["signoff/arawana_pir.limits.toml", "signoff/arawana_pir.common.toml",
           "signoff/arawana_pir.sources.toml"]
design  = "build/eco/design.json"

[files]
synth = "build/eco/flow/synth/arawana_pir.synth.v"
def   = "build/eco/flow/final/arawana_pir.def"
gds   = "build/eco/flow/final/arawana_pir.gds"

# The kit's extra rules run once on the ECO layout (make eco-drc-extra).
[decks]
extra_rules = false

# ----------------------------------------------------------------------
# Frozen against the routed database of release 1.2
# ----------------------------------------------------------------------

[frozen]
start  = "build/flow/final/arawana_pir.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.3 is a functional ECO on the routed database of release 1.2"

# The eight gates of the old shadow gating of carry q in the normal unit
# are swept once nothing reads them. The 17 mask extent flops are the new
# sinks of ungated clk leaves.
except = ["_087668_", "_087669_", "_087670_", "_087671_", "_087672_", "_087673_", "_087674_", "_087675_",
          "control.mask_extent_w*", "control.mask_extent_h*", "control.mask_extent_valid*"]

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------

# Set from the planned patch before routing: 17 flops, 112 gates of the
# patched synthesis's cones and 6 tie cells make 135, with room for 15
# antenna diodes or buffers.
[[goal]]
figure = "cells_added"
max    = 150

# Every start cell is locked while the new ones are legalized.
[[goal]]
figure = "cells_moved"
max    = 0

# About 140 new nets and about 90 start nets that gain or lose a pin,
# with room for the neighbours that the router takes up again.
[[goal]]
figure = "nets_rerouted"
max    = 300
