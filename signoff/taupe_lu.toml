# -----------------------------------------------------------------------------
# taupe_lu.toml    Sign-off of the frozen top-level layout
# -----------------------------------------------------------------------------

include = ["signoff/taupe_lu.limits.toml", "signoff/taupe_lu.power.toml", "signoff/taupe_lu.common.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/taupe_lu/synth.v"
odb   = "build/taupe_lu/final.odb"
gds   = "build/taupe_lu/final.gds"
