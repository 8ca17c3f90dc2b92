# -----------------------------------------------------------------------------
# eco_repair.tcl    Repairs of the ECO stage's second pass
# -----------------------------------------------------------------------------

# Each procedure acts on the loaded design with its routed parasitics and
# prints what it changed. The first pass calls none of them.

source flow/taupe_lu/balance.tcl

# The second pass's steps, in the order that flow/lib/eco.tcl calls them:
# - estimates, ahead of the placement estimates: new wires as M2 (below).
# - before_repair: clk balanced on the extracted parasitics, early leaf
#   groups to within 40 ps of the latency that 98% of the sinks reach, so
#   that the timing repairs see the clock as it will be. This step no
#   longer removes the buffer trees of failing setup paths for the repair
#   to build again (3a6e0db): on T26's eco1 database that took setup from
#   -22.0 ps to -1,886.7 ps (26 buffers on the paths of 10 endpoints), and
#   repair_design only back to -418.4 ps; after the balance, -5,985.1 ps
#   and -551.6 ps at the operation SRAMs' data inputs, and -183.5 ps after
#   repair_timing.
# - before_hold: inputs timed from clk repair hold with 30 ps more.
# - after_repair: clock pins over 57 ps at TT have their drivers sized up.
#   A cell swapped by replace_cell ahead of the resizer's own repairs
#   stopped them (EST-0104, inconsistent parasitics state), so the clock
#   pins come last.
proc second_pass_step {step} {
    global build
    switch -- $step {
        estimates     { use_m2_estimates }
        before_repair { balance_clock_leaves clk [partition_internal $build/lu_part/reports/latency.txt] 0.98 40.0 6 }
        before_hold   { widen_input_hold 30 }
        after_repair  { resize_clock_leaves tt 57 }
        default       { error "eco: no second-pass step $step" }
    }
}

# Estimates of new wires
# The top's long crossbar nets between partitions run on M2 in the 4.5 um
# channel above them or on M6 in the partitions' bands. T22's ECO stage
# estimated its new nets at the platform's mean signal RC and read +15.3 ps
# of setup slack after repair, and the routed database -76.1 ps: net34803
# (wire34808 to wire33772) ran 154 um on M2 and took 147 ps. New wires are
# therefore estimated as M2, the most resistive routing layer of the two.
proc use_m2_estimates {} {
    set_wire_rc -signal -layer M2
    puts "ECO: new signal wires are estimated as M2"
}

# Clock pins over a slew target
# sign-off judges the slew at each register clock pin at TT (60 ps). A pin
# over the target has its driving clock buffer sized up to the next drive of
# the same flavor; a driver that is not a buffer, or the largest, is an
# error, since only the tree builder may add clock buffers.
proc resize_clock_leaves {corner target} {
    array set keys [list -corner $corner]
    set scenes [sta::parse_scenes_or_all keys]
    set ladder {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    set drivers {}
    set count 0
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set slew [$vertex slew_scenes_string rise $scenes max 0 2]
        if {$slew <= $target} continue
        incr count
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            error "eco: the clock net of [get_full_name $pin] has [llength $driver] drivers"
        }
        set inst [get_cells -of_objects $driver]
        puts "ECO clock pin [get_full_name $pin] at $slew ps ($corner), driven by [get_full_name $inst] ([get_property $inst ref_name])"
        dict set drivers [get_full_name $inst] [get_property $inst ref_name]
    }
    dict for {name master} $drivers {
        if {![regexp {^(BUF[^_]+)(_ASAP7_75t_\S+)$} $master -> size flavor]} {
            error "eco: clock driver $name is $master, not a buffer"
        }
        set index [lsearch -exact $ladder $size]
        if {$index < 0 || $index == [llength $ladder] - 1} {
            error "eco: clock driver $name is $master, with no larger buffer"
        }
        set bigger [lindex $ladder [expr {$index + 1}]]$flavor
        replace_cell [get_cells $name] $bigger
        puts "ECO clock driver $name: $master to $bigger"
    }
    puts "ECO clock pins over $target ps at $corner: $count, drivers sized up: [dict size $drivers]"
}

# Input hold toward flat timing
# The ports' budgets count from the register at the mean clock arrival
# (at_mean_arrival in the constraints). Flat timing finds that register
# among both levels' registers, and the flow among the top's own: at FF on
# T22, u_part2/u_wbuf.addr[3][1] at 480.1 ps against u_factors.beat[131] at
# 504.2 ps. scan_in[4], scan_in[3] and fac_ready then missed hold by up to
# 3.2 ps in flat timing and met it by 20.9 ps here. The inputs timed from
# clk repair hold with their minimum delays lowered by the given margin.
proc widen_input_hold {margin} {
    set core [at_mean_arrival clk]
    set ports [get_ports {val_valid val_last val_data[*] fac_ready scan_in[*]}]
    set_input_delay {*}$core -min [expr {-$margin}] $ports
    puts "ECO inputs timed from clk repair hold with $margin ps more: [llength $ports] ports"
}

# Clock balance on extracted parasitics
# The tree builder balances clk on a one-layer estimate of every clock wire,
# and the routed trunk above the leaf buffers departs from it by -73 to -9
# ps from leaf to leaf at SS, while each leaf stage keeps within about 3 ps
# of it (T26's route stage, runs/clock_trees.rst, section 9). Each group of
# sinks below one leaf buffer, and each partition clock pin (with the
# partition's own insertion delay), whose mean SS latency lies more than
# window before the late bar takes delay buffers ahead of its leaf buffer's
# input, next to it, so that the trunk keeps its wires. The late bar is
# the latency that the given share of the sinks reach (0.98 leaves the
# latest 2% above it). A round inserts, for each early group, as many
# buffers as the last round's step per buffer gives, at most
# max_per_group in all; a sink whose driver is no buffer is a group of its
# own, delayed at its own pin.
proc balance_clock_leaves {clock internal share window max_per_group} {
    global macro_names partition vt_main
    set cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_$vt_main] 0]
    set steps {}
    set added {}
    set inserted 0
    for {set round 1} {$round <= 3} {incr round} {
        set groups [clock_leaf_groups $clock $internal]
        if {$round == 1} {
            report_clock_groups $clock $groups before
        }
        set sorted [lsort -real [concat {*}[dict values [dict map {key group} $groups {
            lrepeat [dict get $group count] [dict get $group ss]}]]]]
        set bar [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
        set early 0
        set round_added 0
        dict for {key group} $groups {
            set need [expr {$bar - $window - [dict get $group ss]}]
            if {$need <= 0} continue
            incr early
            set have [expr {[dict exists $added $key] ? [dict get $added $key] : 0}]
            if {$have} {
                set step [expr {max(5.0, ([dict get $group ss] - [dict get $steps $key]) / $have)}]
            } else {
                set step 15.0
                dict set steps $key [dict get $group ss]
            }
            set count [expr {min($max_per_group - $have, max(1, int(round($need / $step))))}]
            for {set k 0} {$k < $count} {incr k} {
                set name clkbuf_balance_$inserted
                insert_buffer -buffer_cell $cell -load_pins [dict get $group load] \
                    -location [dict get $group location] -buffer_name $name \
                    -net_name clknet_balance_$inserted
                incr inserted
                incr round_added
            }
            dict set added $key [expr {$have + $count}]
        }
        puts [format "ECO clock balance %s round %d: %d groups, late bar %.1f ps (SS), %d groups more than %.1f ps before it, %d buffers" \
            $clock $round [dict size $groups] $bar $early $window $round_added]
        if {$round_added == 0} break
    }
    report_clock_groups $clock [clock_leaf_groups $clock $internal] after
    puts "ECO clock balance $clock: $inserted delay buffers on [dict size $added] groups"
}

# Spread of the groups' mean latencies by corner, and the latest groups
proc report_clock_groups {clock groups label} {
    foreach corner {ss ff} {
        set values [lsort -real [dict values [dict map {key group} $groups {dict get $group $corner}]]]
        set last [expr {[llength $values] - 1}]
        puts [format "ECO clock balance %s %s at %s: group means %.1f, %.1f, %.1f, %.1f, %.1f ps (least, 2nd percentile, median, 98th percentile, most)" \
            $clock $label $corner [lindex $values 0] [lindex $values [expr {$last / 50}]] \
            [lindex $values [expr {$last / 2}]] [lindex $values [expr {$last * 49 / 50}]] [lindex $values end]]
    }
    set latest [lrange [lsort -real -decreasing -stride 2 -index 1 [concat {*}[dict values [dict map {key group} $groups {
        list $key [dict get $group ss]}]]]] 0 19]
    foreach {key value} $latest {
        puts [format "ECO clock balance %s %s: late group %s at %.1f ps (SS)" $clock $label $key $value]
    }
}

# Sinks of a clock by the buffer that drives them: {key {load pin, location
# in um, sink count, mean ss and ff latency in ps}}. A partition pin adds
# the partition's own insertion delay; macros are left out.
proc clock_leaf_groups {clock internal} {
    global macro_names partition
    sta::worst_slack_cmd max
    set sums {}
    set pins [all_registers -clock_pins]
    foreach inst [get_cells -quiet -filter "ref_name == $partition" *] {
        lappend pins [get_pins [get_full_name $inst]/clk]
    }
    foreach pin $pins {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {$ref in $macro_names} continue
        set vertex [lindex [$pin vertices] 0]
        set edge [expr {$ref eq $partition ? "rise" : [::clock_arrival::active_edge $vertex]}]
        if {$edge eq ""} continue
        set times [::clock_arrival::at_vertex $vertex $edge]
        if {![dict exists $times $clock]} continue
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set load $pin
        if {[llength $driver] == 1} {
            set inst [get_cells -of_objects $driver]
            if {[string match BUF* [get_property $inst ref_name]] && $ref ne $partition} {
                set load [get_pins -of_objects $inst -filter "direction == input"]
            }
        }
        set key [get_full_name $load]
        if {![dict exists $sums $key]} {
            dict set sums $key [dict create load $load location [db_pin_location $load] count 0 ss 0.0 ff 0.0]
        }
        dict with sums $key {
            incr count
            foreach corner {ss ff} {
                set value [expr {[dict get $times $clock $corner] * 1e12}]
                if {$ref eq $partition} {
                    set value [expr {$value + [dict get $internal $corner]}]
                }
                set $corner [expr {[set $corner] + $value}]
            }
        }
    }
    if {![dict size $sums]} {
        error "eco: $clock reaches no sink"
    }
    return [dict map {key group} $sums {
        dict set group ss [expr {[dict get $group ss] / [dict get $group count]}]
        dict set group ff [expr {[dict get $group ff] / [dict get $group count]}]
    }]
}

# Location of a pin in um, found through the timing graph, since the
# database keeps generated names with escaped brackets.
proc db_pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco: no database pin for [get_full_name $pin]"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
