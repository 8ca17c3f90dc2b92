# -----------------------------------------------------------------------------
# clock.tcl    Partition clock tree
# -----------------------------------------------------------------------------

source flow/lib/clock_pins.tcl

set detached [detach_macro_clocks]

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_$vt_main \
    -buf_list [list BUFx4_ASAP7_75t_$vt_main BUFx8_ASAP7_75t_$vt_main BUFx12_ASAP7_75t_$vt_main] \
    -sink_clustering_enable \
    -balance_levels

attach_macro_clocks $detached
repair_clock_nets
