# -----------------------------------------------------------------------------
# taupe_lu_eco.toml    Sign-off of the top after its functional ECO
# -----------------------------------------------------------------------------

include = ["signoff/taupe_lu.limits.toml", "signoff/taupe_lu.power.toml", "signoff/taupe_lu.common.toml"]
design  = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/taupe_lu/synth.v"
odb   = "build/eco/taupe_lu/final.odb"
gds   = "build/eco/taupe_lu/final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The ECO adds a gate and a buffer in the places of two decap cells, which
# the check does not count, and routes four nets again. Every other cell,
# the clock tree and the pins stay as the frozen top has them.
[frozen]
start = "build/taupe_lu/final.odb"
keep  = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# -----------------------------------------------------------------------------
# ECO targets
# -----------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

# The four nets that the ECO changes
[[goal]]
figure = "nets_rerouted"
max    = 4
