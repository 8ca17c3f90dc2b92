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

# In shift each clock mux passes its phase clock from B1 where it passes
# its functional clock from A1 in func, so the registers behind two muxes
# of one phase differ in shift by how far their muxes' B1 and A1 arrivals
# differ. The tree builder balances func with delay ahead of the muxes, and
# T16 had 581.8 ps of clk_shift0 skew between the core's registers and
# u_part0's. Each mux's B1 gets delay until the mean shift latency of the
# registers below it comes within 20 ps of the latest mux of its phase (a
# delay buffer's step is about 25 ps to 60 ps).
#
# The tree builder clones a mux whose sinks lie apart: clone_1_ of
# u_part0's mux drives the partition and the original its lockup latches.
# Each member is measured on its own sinks. T17 gave both the arrival that
# the partition needed, and the latches, two buffers below their mux
# against the partition's 235 ps, opened 323 ps before the core's
# registers in clk_shift0.
#
# Each entry of phases is a phase's name and its generator's output pin,
# where a clock of the session's own stands for the phase while it is
# measured; muxes are the original muxes' names.
proc balance_shift_phases {phases muxes internal_file} {
    global macro_names
    set probes {}
    foreach {name pin} $phases {
        create_clock -name balance_$name -period 10000 [get_pins $pin]
        set_propagated_clock [get_clocks balance_$name]
        lappend probes balance_$name
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set internal [partition_internal $internal_file]

    # Phase and sinks of each member
    set groups {}
    foreach mux $muxes {
        set members [list $mux]
        # A pattern with wildcards does not match escaped brackets, so the
        # clones are found by name.
        set plain [string map {\\ {}} $mux]
        foreach clone [get_cells -quiet clone_*] {
            set name [get_full_name $clone]
            if {[regsub {^clone_[0-9]+_} $name {}] eq $plain} {
                lappend members [glob_name $name]
            }
        }
        foreach member $members {
            set sinks [tree_sinks [get_nets -of_objects [get_pins $member/Y]]]
            set times [::clock_arrival::at_vertex [lindex [[get_pins $member/B1] vertices] 0] rise]
            set phase ""
            dict for {clock corners} $times {
                if {$clock in $probes} { set phase $clock }
            }
            if {$phase eq ""} {
                error "no shift phase reaches $member/B1"
            }
            dict lappend groups $phase [list $mux $member $sinks]
        }
    }

    # The delay buffers on B1 and the tree below a mux scale apart from SS
    # to FF: balanced at SS alone, T17's latches behind 13 buffers were
    # 45 ps early at FF. Each member is balanced on its SS and FF latencies
    # added, which leaves the two corners' misses equal and opposite.
    dict for {phase entries} $groups {
        set latest 0.0
        foreach entry $entries {
            lassign $entry mux member sinks
            set latest [expr {max($latest, [sink_latency $sinks $phase $internal])}]
        }
        set index 0
        foreach entry $entries {
            lassign $entry mux member sinks
            set now [sink_latency $sinks $phase $internal]
            puts [format "CLOCK %-40s shift latency %6.1f ps at %s, latest of %s %6.1f ps, SS and FF added" \
                $mux $now $member $phase $latest]
            if {$now >= $latest - 20.0} continue
            set pin [get_pins $member/B1]
            delay_until [get_full_name [get_nets -of_objects $pin]] $pin [mux_location $member] \
                [list sink_latency $sinks $phase $internal] $latest \
                [regsub -all {[^A-Za-z0-9]+} [lindex [split $mux .] 0] _]shift$index
            incr index
        }
    }

    foreach probe $probes {
        delete_clock [get_clocks $probe]
    }
}

# Clock sinks on a net, through buffers: register, macro and partition pins
proc tree_sinks {net} {
    set sinks {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[string match BUF* [get_property $cell ref_name]]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend sinks {*}[tree_sinks [get_nets -of_objects $output]]
        } else {
            lappend sinks $load
        }
    }
    return $sinks
}

# Mean latency of a clock at sinks, SS and FF added, in ps: a register's
# at its active edge, a partition's at its pin plus its own insertion
# delay. Macros are left out.
proc sink_latency {sinks clock internal} {
    global macro_names partition
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin $sinks {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell in $macro_names} continue
        set vertex [lindex [$pin vertices] 0]
        set edge [expr {$cell eq $partition ? "rise" : [::clock_arrival::active_edge $vertex]}]
        if {$edge eq ""} continue
        set times [::clock_arrival::at_vertex $vertex $edge]
        if {![dict exists $times $clock]} continue
        foreach corner {ss ff} {
            set sum [expr {$sum + [dict get $times $clock $corner] * 1e12}]
            if {$cell eq $partition} {
                set sum [expr {$sum + [dict get $internal $corner]}]
            }
        }
        incr count
    }
    if {$count == 0} {
        error "$clock reaches none of the sinks"
    }
    return [expr {$sum / $count}]
}

# Partition insertion delay by corner
proc partition_internal {internal_file} {
    set internal {}
    set channel [open $internal_file]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 3 && [lindex $line 0] eq "clk"} {
            dict set internal [lindex $line 1] [lindex $line 2]
        }
    }
    close $channel
    foreach corner {ss ff} {
        if {![dict exists $internal $corner]} {
            error "$internal_file gives no $corner latency for clk"
        }
    }
    return $internal
}

# A name as a pattern for itself: brackets are escaped
proc glob_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Location of a mux in um; the database keeps the brackets of generated
# names escaped.
proc mux_location {mux} {
    set name [string map {\\ {}} $mux]
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A register clock pin on a net that also feeds tree buffers sees that
# net's slew, made for buffer inputs, and one far from its driver the slew
# of its own long wire. T16r had 10 such reset register copies over the
# 60 ps clock slew (128.4 ps at TT, u_reset_core.g_copy[4], 143.7 um from
# its level-6 buffer). Each gets a buffer of its own beside it.
proc isolate_register_sinks {clocks max_distance} {
    global vt_main
    set buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_$vt_main] 0]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set block [ord::get_db_block]
    set sinks {}
    foreach clock $clocks {
        foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock]] -filter "is_clock"] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                error "no database pin for [get_full_name $pin]"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inner 0
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && [string match clkbuf* [[$other getInst] getName]]} {
                    set inner 1
                    break
                }
            }
            lassign [$driver getAvgXY] found dx dy
            lassign [$iterm getAvgXY] found x y
            set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
            if {$inner || $distance > $max_distance} {
                lappend sinks [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    set index 0
    foreach sink $sinks {
        lassign $sink pin x y
        insert_buffer -buffer_cell $buffer -load_pins $pin -location [list $x $y] \
            -buffer_name clkbuf_sink_$index -net_name clknet_sink_$index
        puts "CLOCK [get_full_name $pin] gets clkbuf_sink_$index"
        incr index
    }
    estimate_parasitics -placement
    puts "CLOCK register pins with own buffers: $index"
}

# The tree builder and the balance above match rising edges, and some
# register pins land late on them. A falling-edge pin (the lockup latches,
# u_phase.select_q) sits 30 to 40 stages deep, and a buffer's fall here
# outlasts its rise by about 4 ps a stage at SS and hardly at FF: T17's
# were 145 ps after the median at SS. The crossbar's clusters in the top
# channel hang on level-6 buffers in the middle channel, 100 um to 180 um
# away across the partitions, behind repair buffers on those wires: 90 ps
# to 110 ps after the median.
#
# Each round takes the registers more than the window after the clock's
# SS mean. A group is the registers below the highest tree cell that
# clocks registers alone, all after the mean and within twice the window
# of each other, or else one late register. The input of that cell, or of
# a single-load cell below it, moves to a net up its path within
# max_distance or its present wire's length, and buffers left without
# loads go. A group behind a clock mux of its own moves the mux's
# functional input, since the mux must stay on the path for shift. The
# tap chosen leaves the group least past the span of the registers within
# the window, at the worse of SS and FF; a falling-edge pin fits neither
# fully and ends about 40 ps late at SS and as early at FF.
#
# In the last round but one, a group still more than copy_margin past that
# span and out of reach takes a copy of its driver, fed from further up.
# The copy's input wire loads the upper net, so a round of plain moves
# follows.
proc align_late_sinks {clock window max_distance copy_margin} {
    global macro_names partition
    set copies 0
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set root [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
    set rounds 4
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max

        # Register latencies and their means by corner
        set latencies {}
        set objects {}
        set sums {}
        dict for {pin corners} [dict get [::clock_arrival::latencies [concat $macro_names $partition]] $clock] {
            set name [get_full_name $pin]
            dict set objects $name $pin
            dict for {corner seconds} $corners {
                dict set latencies $corner $name [expr {$seconds * 1e12}]
                set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
                dict set sums $corner [expr {$sum + $seconds * 1e12}]
            }
        }
        set targets [dict map {corner sum} $sums {expr {$sum / [dict size $objects]}}]
        set slow [dict get $latencies ss]
        set target [dict get $targets ss]
        set late [dict filter $slow script {pin latency} {expr {$latency > $target + $window}}]

        # Span of the registers within the window, by corner
        set bounds {}
        dict for {corner mean} $targets {
            set inside {}
            dict for {pin latency} $slow {
                if {abs($latency - $target) <= $window} {
                    lappend inside [expr {[dict get $latencies $corner $pin] - $mean}]
                }
            }
            dict set bounds $corner [list [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside]]
        }
        puts [format "CLOCK %s round %d: mean %.1f ps, %d register pins over %.1f ps" \
            $clock $round $target [dict size $late] [expr {$target + $window}]]
        if {![dict size $late]} break

        # Tree cells by the registers below them
        set ::tree_cells {}
        count_tree $root $slow

        # Groups: the highest late cells, and late registers on other cells
        set groups {}
        dict for {pin latency} $late {
            set top ""
            set cell [tree_driver [dict get $objects $pin]]
            while {$cell ne "" && [late_cell $cell $target $window]} {
                set top $cell
                set cell [tree_driver [tree_input $cell]]
            }
            if {$top eq ""} {
                dict set groups [dict get $objects $pin] [list $pin]
            } elseif {![dict exists $groups $top]} {
                dict set groups $top [registers_below $top $slow]
            }
        }

        set moved 0
        dict for {top pins} $groups {
            # Earliest and latest of the group against the mean by corner
            set edge [::clock_arrival::active_edge [lindex [[dict get $objects [lindex $pins 0]] vertices] 0]]
            set ranges {}
            dict for {corner mean} $targets {
                set offsets [lsort -real [lmap pin $pins {expr {[dict get $latencies $corner $pin] - $mean}}]]
                dict set ranges $corner [list [lindex $offsets 0] [lindex $offsets end]]
            }

            # The pins that may move: the top cell's input and those of the
            # cells below it down to its first branch, or the lone register
            set movers [expr {[dict exists $::tree_cells [get_full_name $top]] ? [chain_inputs $top] : [list $top]}]
            set best ""
            set best_error [worst_offset $ranges {} $bounds]
            foreach mover $movers {
                foreach tap [taps_above $mover [llength $pins] $edge $clock] {
                    lassign $tap pin net start gains
                    set reach [expr {max($max_distance, [pin_distance $pin $start])}]
                    set error [worst_offset $ranges $gains $bounds]
                    if {$error < $best_error - 5.0 && [pin_distance $pin [driver_of $net]] <= $reach} {
                        set best [list $pin $net $gains]
                        set best_error $error
                    }
                }
            }

            # A small group out of reach takes a copy of the buffer that
            # drives it, beside it and fed from further up: the copy's
            # input may reach a further max_distance and loads the upper net
            # with one buffer pin.
            set copied ""
            set driver [tree_driver [lindex $movers 0]]
            if {$round == $rounds - 1 && $best eq "" && $best_error > $copy_margin && $driver ne "" && ![string match *u_mux [get_full_name $driver]]} {
                set input [tree_input $driver]
                set start [tree_driver_pin $input]
                set reach [expr {max($max_distance, [pin_distance $input $start]) + $max_distance}]
                foreach tap [taps_above $input 0 $edge $clock] {
                    lassign $tap pin net start gains
                    set error [worst_offset $ranges $gains $bounds]
                    if {$error < $best_error - 10.0 && [pin_distance $input [driver_of $net]] <= $reach} {
                        set best [list [lindex $movers 0] $net $gains]
                        set best_error $error
                        set copied $driver
                    }
                }
            }

            if {$best eq ""} {
                puts [format "CLOCK %-50s %3d sinks, %s, left" [get_full_name $top] [llength $pins] [format_ranges $ranges]]
                continue
            }

            lassign $best pin net gains
            puts [format "CLOCK %-50s %3d sinks, %s, %s to %s%s, %.1f ps and %.1f ps earlier" \
                [get_full_name $top] [llength $pins] [format_ranges $ranges] \
                [get_full_name $pin] [get_full_name $net] [expr {$copied eq "" ? "" : " through a copy of [get_full_name $copied]"}] \
                [dict get $gains ss] [dict get $gains ff]]
            if {$copied eq ""} {
                move_tap $pin $net
            } else {
                copy_driver $pin $copied $net clkbuf_copy_$copies clknet_copy_$copies
                incr copies
            }
            incr moved
        }
        if {!$moved} break
    }
    estimate_parasitics -placement
}

# How far a group reaches past the span of the registers within the
# window, at the worse corner after the gains; below zero it lies inside.
proc worst_offset {ranges gains bounds} {
    set worst -inf
    dict for {corner range} $ranges {
        set gain [expr {[dict exists $gains $corner] ? [dict get $gains $corner] : 0.0}]
        lassign $range low high
        lassign [dict get $bounds $corner] first last
        set worst [expr {max($worst, $high - $gain - $last, $first - $low + $gain)}]
    }
    return $worst
}

proc format_ranges {ranges} {
    set words {}
    dict for {corner range} $ranges {
        lappend words [format "%+.1f to %+.1f ps at %s" {*}$range [string toupper $corner]]
    }
    return [join $words ", "]
}

# Inputs of a tree cell and of the single-load chain below it, lowest
# first; the buffer that drives a lone register pin stays.
proc chain_inputs {cell} {
    set inputs [list [tree_input $cell]]
    while {1} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if {[llength $loads] != 1 || ![tree_cell $loads]} {
            return [lreverse $inputs]
        }
        set cell [get_cells -of_objects $loads]
        lappend inputs [tree_input $cell]
    }
}

# Nets up the path of a pin, each as {pin net start gains}: the pin that
# moves, the net it moves to, the output that drives it now, and how much
# earlier its edge arrives there by corner. A clock mux that clocks the
# group alone is crossed by moving its functional input instead.
proc taps_above {pin count edge clock} {
    set taps {}
    set start [tree_driver_pin $pin]
    set walk $pin
    while {1} {
        set driver [tree_driver $walk]
        if {$driver eq ""} break
        set name [get_full_name $driver]
        if {[string match *u_mux $name]} {
            lassign [dict get $::tree_cells $name] registers high low other
            if {$registers != $count || $other > 0} break
            set pin [get_pins [glob_name $name]/A1]
            set start [tree_driver_pin $pin]
            set walk $pin
            continue
        }
        set above [tree_driver_pin [tree_input $driver]]
        if {$above eq ""} break
        set now [edge_arrivals $start $edge $clock]
        set then [edge_arrivals $above $edge $clock]
        set gains [dict map {corner time} $now {expr {$time - [dict get $then $corner]}}]
        lappend taps [list $pin [get_nets -of_objects $above] $start $gains]
        set walk [tree_input $driver]
    }
    return $taps
}

proc driver_of {net} {
    return [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
}

# Counts the registers below each tree cell into ::tree_cells, with the
# greatest and least of their latencies and the count of other sinks,
# through buffers and the functional input of clock muxes
proc count_tree {net latencies} {
    set totals {0 -inf inf 0}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[tree_cell $load]} {
            set cell [get_cells -of_objects $load]
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set below [count_tree [get_nets -of_objects $output] $latencies]
            dict set ::tree_cells [get_full_name $cell] $below
        } elseif {[dict exists $latencies $name]} {
            set latency [dict get $latencies $name]
            set below [list 1 $latency $latency 0]
        } else {
            set below {0 -inf inf 1}
        }
        lassign $totals count high low other
        lassign $below below_count below_high below_low below_other
        set totals [list [expr {$count + $below_count}] [expr {max($high, $below_high)}] \
            [expr {min($low, $below_low)}] [expr {$other + $below_other}]]
    }
    return $totals
}

proc tree_cell {load} {
    set cell [get_cells -of_objects $load]
    if {[string match BUF* [get_property $cell ref_name]]} {
        return 1
    }
    return [expr {[string match *u_mux [get_full_name $cell]] && [get_property $load lib_pin_name] eq "A1"}]
}

# A cell that clocks registers alone, none of them before the mean, one
# of them late, and all within twice the window, so that they can be
# brought within the window together
proc late_cell {cell target window} {
    set name [get_full_name $cell]
    if {![dict exists $::tree_cells $name]} {
        return 0
    }
    lassign [dict get $::tree_cells $name] count high low other
    return [expr {$count > 0 && $other == 0 && $low > $target && $high > $target + $window && $high - $low <= 2.0 * $window}]
}

# Register pins below a tree cell
proc registers_below {cell latencies} {
    set pins {}
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        if {[tree_cell $load]} {
            lappend pins {*}[registers_below [get_cells -of_objects $load] $latencies]
        } elseif {[dict exists $latencies [get_full_name $load]]} {
            lappend pins [get_full_name $load]
        }
    }
    return $pins
}

# Manhattan distance between two pins in um
proc pin_distance {one other} {
    lassign [[sta::sta_to_db_pin $one] getAvgXY] found x y
    lassign [[sta::sta_to_db_pin $other] getAvgXY] found u v
    return [expr {(abs($x - $u) + abs($y - $v)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Clock input of a tree cell: a buffer's A, a mux's A1
proc tree_input {cell} {
    set name [get_full_name $cell]
    if {[string match *u_mux $name]} {
        return [get_pins [glob_name $name]/A1]
    }
    return [get_pins -of_objects $cell -filter "direction == input"]
}

# Output pin driving a pin's net, empty at a port
proc tree_driver_pin {pin} {
    return [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
}

# Tree cell driving a pin's net, empty at a port or another cell
proc tree_driver {pin} {
    set driver [tree_driver_pin $pin]
    if {$driver eq ""} {
        return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match BUF* [get_property $cell ref_name]] || [string match *u_mux [get_full_name $cell]]} {
        return $cell
    }
    return ""
}

# Arrival of a clock edge at a pin by corner, in ps
proc edge_arrivals {pin edge clock} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
    if {![dict exists $times $clock]} {
        error "$clock does not reach [get_full_name $pin]"
    }
    return [dict map {corner seconds} [dict get $times $clock] {expr {$seconds * 1e12}}]
}

# A copy of a buffer beside it, fed from a net further up, drives a pin
proc copy_driver {pin driver net name net_name} {
    set block [ord::get_db_block]
    set original [sta::sta_to_db_inst $driver]
    set copy [odb::dbInst_create $block [$original getMaster] $name]
    set output [odb::dbNet_create $block $net_name]
    $output setSigType CLOCK
    [$copy findITerm A] connect [sta::sta_to_db_net $net]
    [$copy findITerm Y] connect $output
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $output
    $copy setLocation {*}[$original getLocation]
    $copy setPlacementStatus PLACED
}

# Moves a pin to a net up its path; buffers left without loads go, with
# their nets.
proc move_tap {pin net} {
    set iterm [sta::sta_to_db_pin $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $net]
    while {[llength [$old getITerms]] == 1} {
        set driver [$old getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $input
    }
}
