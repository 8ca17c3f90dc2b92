# -----------------------------------------------------------------------------
# eco.tcl    Partition timing repair after the tree and routing
# -----------------------------------------------------------------------------

# Hold keeps 15 ps over the limit, because flat timing reads partition hold
# up to 6 ps worse than the partition alone.
proc repair_after {stage} {
    repair_design
    repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 15 -verbose
}
