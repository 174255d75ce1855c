# ----------------------------------------------------------------------
# arawana_pir_eco.toml    Sign-off of the setup phase ECO
# ----------------------------------------------------------------------

include = ["signoff/arawana_pir.limits.toml", "signoff/arawana_pir.common.toml",
           "signoff/arawana_pir.sources.toml"]
design  = "build/eco/design.json"

# The synthesized netlist is release 1.4's with the ECO's logic (make
# eco-synth). A full synthesis of the patched RTL restructures the vertex
# multipliers, which the equivalence check could not decide. The rtl
# check compares the routed netlist with the patched RTL.
[files]
synth = "build/eco/flow/patched/arawana_pir.synth.v"
def   = "build/eco/flow/final/arawana_pir.def"
gds   = "build/eco/flow/final/arawana_pir.gds"

# The kit's extra rules run once on the ECO layout (make eco-drc-extra).
[decks]
extra_rules = false

# ----------------------------------------------------------------------
# Frozen against the routed database of release 1.4
# ----------------------------------------------------------------------

[frozen]
start  = "build/flow/final/arawana_pir.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "release 1.5 changes the release 1.4 layout in metal and vias only"

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Set from the change list before the first routed run: 10 nets gain or
# lose a pin (3 new nets, the render_start branch, the cut input's net and
# 5 tie nets that used spares leave). The router routes the whole block
# again and may take up neighbours, for which 20 more are allowed.
[[goal]]
figure = "nets_rerouted"
max    = 30
