# -----------------------------------------------------------------------------
# balance.tcl    clk_axi against clk, in both modes of the clock muxes
# -----------------------------------------------------------------------------

# In shift both muxes pass phase 0, so below its mux the clk_axi tree is
# first brought to the depth of the clk tree below its own mux. The rest of
# the balance goes ahead of the mux, on the functional input alone. T15 had
# it all below the mux, and its AXI registers were clocked 620 ps after the
# core's in shift (hold -346 ps at the bridge and on scan inputs).
proc balance_related_clock {clock skip root related related_root related_input} {
    estimate_parasitics -placement

    set depth [tree_depth $clock $skip $root]
    set driver [get_pins $related_root]
    delay_until [get_full_name [get_nets -of_objects $driver]] "" [pin_location $driver] \
        [list tree_depth $related $skip $related_root] $depth ${related}_tree

    set target [mean_latency $clock $skip ss]
    set input [get_pins $related_input]
    delay_until [get_full_name [get_nets -of_objects $input]] $input [pin_location $input] \
        [list mean_latency $related $skip ss] $target $related
}

# Mean slow-corner latency of a clock's registers below a pin of its tree
proc tree_depth {clock skip root} {
    return [expr {[mean_latency $clock $skip ss] - [pin_latency [get_pins $root] ss]}]
}
