# -----------------------------------------------------------------------------
# clock.tcl    Top level clock tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Macro clock pins
# The tree builder would put the SRAMs on a macro tree of their own, early
# against the flops. They leave the net for the build and join the nearest
# register leaf after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_names} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_$vt_main \
    -buf_list [list BUFx4_ASAP7_75t_$vt_main BUFx8_ASAP7_75t_$vt_main BUFx12_ASAP7_75t_$vt_main] \
    -sink_clustering_enable \
    -balance_levels

# Leaf buffers of the tree, by location
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    set drives_flop 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { set drives_flop 1; break }
    }
    if {$drives_flop} {
        lassign [$inst getLocation] x y
        lappend leaves [list $x $y $net]
    }
}
foreach item $macro_clocks {
    lassign $item iterm root
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set distance inf
    foreach leaf $leaves {
        set here [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
        if {$here < $distance} { set distance $here; set best [lindex $leaf 2] }
    }
    $iterm connect [expr {$best eq "" ? $root : $best}]
}
puts "CLOCK macro pins on register leaves: [llength $macro_clocks]"
repair_clock_nets
