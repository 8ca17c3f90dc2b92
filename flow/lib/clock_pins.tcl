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

# Each macro clock pin gets a strong buffer of its own, two levels above
# the nearest leaf buffer, so that it sees about the flops' latency. Hung
# on a leaf, the pin sat 125 ps after the flops and its inputs needed
# thousands of hold buffers.
proc attach_macro_clocks {detached} {
    global vt_main
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt_main]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                lassign [[$inst findITerm Y] getAvgXY] found x y
                set parent [[$inst findITerm A] getNet]
                set driver [$parent getFirstOutput]
                if {$driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
                    set parent [[[$driver getInst] findITerm A] getNet]
                }
                lappend leaves [list $x $y $parent]
                break
            }
        }
    }

    set index 0
    foreach item $detached {
        lassign $item iterm root
        lassign [$iterm getAvgXY] found x y
        set parent $root
        set distance inf
        foreach leaf $leaves {
            set here [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
            if {$here < $distance} {
                set distance $here
                set parent [lindex $leaf 2]
            }
        }

        set name  clkbuf_macro_$index
        set net   [odb::dbNet_create $block clknet_macro_$index]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $master $name]
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr index
    }
    global_connect
    puts "CLOCK macro pins with own buffers: [llength $detached]"
}

# -----------------------------------------------------------------------------
# Latencies
# -----------------------------------------------------------------------------

# Mean clock latency of the registers at each corner, in ps. Macros and
# hardened blocks are left out.
proc register_latency {clock {skip {}}} {
    global macro_names
    set means {}
    set latencies [::clock_arrival::latencies [concat $macro_names $skip]]
    if {![dict exists $latencies $clock]} {
        error "no register on clock $clock"
    }
    set sums {}
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
        dict for {corner seconds} $corners {
            if {![dict exists $sums $corner]} {
                dict set sums $corner 0.0
            }
            dict set sums $corner [expr {[dict get $sums $corner] + $seconds * 1e12}]
        }
        incr count
    }
    dict for {corner sum} $sums {
        dict set means $corner [expr {$sum / $count}]
    }
    return $means
}

proc mean_latency {clock skip corner} {
    return [dict get [register_latency $clock $skip] $corner]
}

proc write_register_latency {clock file} {
    set channel [open $file w]
    dict for {corner mean} [register_latency $clock] {
        puts $channel [format "%s %s %.1f" $clock $corner $mean]
    }
    close $channel
}

# -----------------------------------------------------------------------------
# Balance between trees
# -----------------------------------------------------------------------------

# Delay buffers in series ahead of the loads of a net, or of one load pin,
# until the measured latency reaches the target at the slow corner. Each
# round adds two thirds of the buffers still missing at the mean step so
# far, because the first buffer's step once was too small and 34 buffers
# put clk_axi 145 ps past its target.
proc delay_until {net load location measure target label} {
    global vt_main
    set buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_$vt_main] 0]
    set before [uplevel #0 $measure]
    set added 0
    while {$added < 60} {
        set now [uplevel #0 $measure]
        if {$now >= $target - 8.0} break
        set count 1
        if {$added > 0} {
            set step  [expr {max(5.0, ($now - $before) / $added)}]
            set count [expr {max(1, int(0.67 * ($target - $now) / $step))}]
        }
        for {set k 0} {$k < $count} {incr k} {
            set name clkbuf_delay_${label}_$added
            if {$load eq ""} {
                insert_buffer -buffer_cell $buffer -net $net -location $location \
                    -buffer_name $name -net_name clknet_delay_${label}_$added
            } else {
                insert_buffer -buffer_cell $buffer -load_pins $load -location $location \
                    -buffer_name $name -net_name clknet_delay_${label}_$added
            }
            incr added
        }
        estimate_parasitics -placement
    }
    puts [format "CLOCK %-10s %6.1f ps to %6.1f ps with %2d delay buffers, target %6.1f ps" \
        $label $before $now $added $target]
}

proc pin_location {pin} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The tree builder balances each clock on its own and puts the partitions'
# pins on trees of their own. The partitions' pins are brought to the
# latest of them, the top's registers to the partitions' registers, and
# clk_axi to clk, since the AXI bridge moves data between the two.
proc balance_clock_trees {clock internal_file root related related_root} {
    global partition
    set internal {}
    set channel [open $internal_file]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 3 && [lindex $line 0] eq $clock} {
            dict set internal [lindex $line 1] [lindex $line 2]
        }
    }
    close $channel
    if {![dict exists $internal ss]} {
        error "$internal_file gives no slow-corner latency for $clock"
    }
    estimate_parasitics -placement

    # Partition pins
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $partition} {
            lappend pins [get_pins [$inst getName]/clk]
        }
    }
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [pin_latency $pin ss])}]
    }
    foreach pin $pins {
        set net [get_full_name [get_nets -of_objects $pin]]
        delay_until $net $pin [pin_location $pin] [list pin_latency $pin ss] $latest \
            [lindex [split [get_full_name $pin] /] 0]
    }

    # Top registers
    set target [expr {$latest + [dict get $internal ss]}]
    set driver [get_pins $root]
    delay_until [get_full_name [get_nets -of_objects $driver]] "" [pin_location $driver] \
        [list mean_latency $clock $partition ss] $target top

    # Related clock
    set target [mean_latency $clock $partition ss]
    set driver [get_pins $related_root]
    delay_until [get_full_name [get_nets -of_objects $driver]] "" [pin_location $driver] \
        [list mean_latency $related $partition ss] $target $related
}

proc pin_latency {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    dict for {clock corners} $times {
        return [expr {[dict get $corners $corner] * 1e12}]
    }
    error "no clock at [get_full_name $pin]"
}
