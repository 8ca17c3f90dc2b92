# -----------------------------------------------------------------------------
# eco.tcl    Top timing repair after the tree and routing
# -----------------------------------------------------------------------------

# Gate cloning once copied a partition's clock mux, which the mode
# constraints name, so it is left out.
proc repair_after {stage} {
    # T15 had 144 slew misses over 320 ps on its long scan enable nets once
    # routed, so the estimate keeps a fifth in hand.
    repair_design -slew_margin 20
    repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning -verbose
    repair_timing -hold -hold_margin 15 -verbose
}
