# -----------------------------------------------------------------------------
# eco.tcl    Top timing repair after the tree and routing
# -----------------------------------------------------------------------------

proc repair_after {stage} {
    repair_design
    repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 15 -verbose
}
