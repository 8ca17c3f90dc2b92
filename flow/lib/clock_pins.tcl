# -----------------------------------------------------------------------------
# clock_pins.tcl    Macro clock pins around the tree build
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, early
# against the flops. Their clock pins leave the net for the build and join
# the nearest register leaf after it.
proc detach_macro_clocks {} {
    global macro_names
    set block [ord::get_db_block]
    set detached {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macro_names} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
            lappend detached [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
    return $detached
}

proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                lassign [$inst getLocation] x y
                lappend leaves [list $x $y $net]
                break
            }
        }
    }
    foreach item $detached {
        lassign $item iterm root
        lassign [[$iterm getInst] getLocation] x y
        set best $root
        set distance inf
        foreach leaf $leaves {
            set here [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
            if {$here < $distance} {
                set distance $here
                set best [lindex $leaf 2]
            }
        }
        $iterm connect $best
    }
    puts "CLOCK macro pins on register leaves: [llength $detached]"
}
