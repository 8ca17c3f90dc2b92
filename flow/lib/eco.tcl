# -----------------------------------------------------------------------------
# eco.tcl    Timing repair on the routed database, in two passes
# -----------------------------------------------------------------------------

# ECO_PASS 1 repairs the route stage's database on its extracted parasitics
# and saves eco1; ECO_PASS 2 repairs eco1 on its own extracted parasitics and
# saves eco, which the finish stage reads. A pass routes every net again, and
# T22's single pass left 44 slew misses, one clock pin over its slew limit
# and setup at -76.1 ps on nets whose new routes it had only estimated
# (runs/signoff.rst, section 7). ECO_DRY=1 reports the repair and stops
# ahead of routing, which is where a change is judged.

source flow/lib/setup.tcl
source flow/lib/db.tcl
set start [clock seconds]

set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$pass ni {1 2}} {
    error "eco: ECO_PASS is $pass, not 1 or 2"
}
# The second pass's own steps and their settings are in
# flow/lib/eco_repair.tcl (second_pass_step), which only its stamp reads,
# so that changing them leaves the first pass built.
if {$pass == 2} {
    source flow/lib/eco_repair.tcl
}
lassign [dict get {1 {route eco1} 2 {eco1 eco}} $pass] from to
set dry [expr {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY) eq "1"}]
puts "ECO pass $pass: $from to $to"

# Hold is repaired at the typical corner too: T17 missed it there by 3.4 ps
# on two endpoints, and met it at SS and FF.
set corners {ss tt ff}
load_stage $from
set block [ord::get_db_block]

# Routed parasitics, extracted in a session of their own
# Nets that the repair makes or changes take placement estimates, and every
# other net keeps its extracted parasitics, read over those.
if {$pass == 2} {
    second_pass_step estimates
}
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $out/$from.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $flow_sdc
puts "ECO pass $pass before repair"
report_tns
report_worst_slack -max
report_worst_slack -min
stage_time $level/eco${pass}_timing $start

# Net pins ahead of the repair
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins [$inst getName]/[[$term getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    return [lsort $pins]
}

# Net pins ahead of the repair
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins_before($name) [net_pins $net]
}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

# Repair
# Every net is routed again after the repair, so the margins allow for new
# wires. T17's ECO stage repaired to its margins of 0 slew, 5 ps setup and
# 10 ps hold, and its full route then left 85 slew misses (up to 478 ps),
# setup at -17.6 ps and hold at -3.4 ps.
if {$pass == 2} {
    second_pass_step before_repair
}
repair_design -slew_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_gate_cloning -verbose
if {$pass == 2} {
    second_pass_step before_hold
}
repair_timing -hold -hold_margin 15 -verbose
if {$pass == 2} {
    second_pass_step after_repair
}
puts "ECO pass $pass after repair"
report_tns
report_worst_slack -max
report_worst_slack -min
stage_time $level/eco${pass}_repair $start

# Legalization
# Placed cells for which moves gives 0 are locked, so that only the others
# move.
proc legalize_only {block moves} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [$moves $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement -max_displacement {1000 200}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Only new and resized cells move.
proc eco_repaired_cell {inst} {
    global master_before
    set name [$inst getName]
    return [expr {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]}]
}
legalize_only $block eco_repaired_cell

# Rerouting
# The repair changed a net when its pins, cells or cell positions moved.
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} continue
    lappend changed_nets $net
}
set changed [llength $changed_nets]
puts "ECO pass $pass nets changed by the repair: $changed"

if {$dry} {
    puts "ECO pass $pass: ECO_DRY is set, so nothing is routed or saved"
    exit
}
if {$changed == 0} {
    puts "ECO pass $pass: the repair changed no net, so nothing is routed again"
    save_stage $to
    stage_time $level/eco$pass $start
    exit
}

# Every signal net is routed again from new guides. Routing only the
# changed nets and their neighbours over the kept wires stalled twice on
# T16's routed database at about 1,520 violations (1,030 shorts at worker
# boundaries between nets whose wires were kept), from the fourth round to
# the last, while the full route of the same design ends with one.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Guides
# Nets that the repair left alone keep the guides of the route stage, whose
# detailed route ended clean, and the changed nets take those of a new
# global route. With new guides for every net, T21's ECO stage routed two
# nets straight through u_part2 (flow/lib/crossings.tcl), where the route
# stage's guides of the same nets cross no block. The router cannot start an
# incremental route from the database's guides (it routed no net so), and
# the repair runs before any global route: with the routed database's
# guides loaded, the resizer stopped on a net whose guides reached one of
# its seven pins (RSZ-0074).
set changed_names {}
foreach net $changed_nets {
    dict set changed_names [$net getName] 1
}
set kept_guides {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_names [$net getName]]} continue
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {[llength $guides]} {
        dict set kept_guides [$net getName] $guides
    }
}
puts "ECO pass $pass nets that keep their guides: [dict size $kept_guides]"

proc restore_guides {block kept_guides} {
    dict for {name guides} $kept_guides {
        set net [$block findNet $name]
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer x1 y1 x2 y2 congested
            set box [odb::Rect]
            $box init $x1 $y1 $x2 $y2
            odb::dbGuide_create $net $layer $via_layer $box $congested
        }
    }
}

set_global_routing_layer_adjustment $signal_layers 0.25
if {[info exists layer_adjustments]} {
    dict for {layer value} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $value
    }
}
set iterations [expr {[info exists congestion_iterations] ? $congestion_iterations : 50}]

# Guides through a partition
# A net whose guides run through a block's obstruction has its new cells
# moved to the nearest row where the block leaves M6 free, and the global
# route is run again. The detailed router cannot leave such a guide. A net
# with no new cell has its own cells moved, and every net on a moved cell
# then takes a new guide: T25's global route left net23331 (split_843844 at
# x 14.4 um to place23332 at x 177.3 um) on an M2 guide through u_part0 at
# y 238 um, and the route stage's guides are kept for nets the repair
# leaves alone.
source flow/lib/crossings.tcl
proc eco_new_cell {name} {
    global master_before
    return [expr {![info exists master_before($name)]}]
}
proc eco_any_cell {name} {
    return 1
}
proc move_blocked_nets {block blocked} {
    upvar kept_guides kept_guides
    set moved {}
    foreach item $blocked {
        set cells [move_to_free_rows $block [list $item] M6 eco_new_cell]
        if {![llength $cells]} {
            set cells [move_to_free_rows $block [list $item] M6 eco_any_cell]
        }
        lappend moved {*}$cells
    }
    foreach name $moved {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $kept_guides [$net getName]]} {
                dict unset kept_guides [$net getName]
                puts "crossings: [$net getName] on moved cell $name takes a new guide"
            }
        }
    }
    return [lsort -unique $moved]
}
proc eco_moved_cell {inst} {
    return [expr {[$inst getName] in $::eco_moved}]
}
for {set round 1} {1} {incr round} {
    global_route -congestion_iterations $iterations -allow_congestion \
        -congestion_report_file $out/reports/congestion_eco$pass.rpt
    restore_guides $block $kept_guides
    set blocked [blocked_guides $block 5700]
    puts "ECO guides through a block, round $round: [llength $blocked] [lmap item $blocked {lindex $item 0}]"
    if {![llength $blocked]} break
    if {$round == 3} {
        error "ECO: guides still run through a block after 3 rounds: $blocked"
    }
    set moved [move_blocked_nets $block $blocked]
    if {![llength $moved]} {
        error "ECO: no movable cell on the nets routed through a block: $blocked"
    }
    set ::eco_moved $moved
    legalize_only $block eco_moved_cell
}
stage_time $level/eco${pass}_global_route $start

# Detailed routing
# T19's full route of this stage stalled at 38 violations (30 M6 shorts)
# from its 8th round to its 21st, while the route stage's reached its last
# count by round 27, so the rounds stop at 30. Routing the nets left in
# violations again over the kept wires is no cheaper: on T19's routed
# database, with one net's wires destroyed, the router's first round took
# 19 minutes for half the design at 4 threads and left 159 violations
# there (trial on T19, stopped). T21's full route stood at 15 violations
# from its 4th round, 10 of them via stacks of two nets into u_part2, whose
# new guides ran through it, and grew from 21 GB to 40 GB in its 7th round
# (46 GB in a scratch rerun, stopped), so a report is written after every
# round, and those guides are no longer made (above).
set_thread_count $threads
detailed_route -output_drc $out/reports/eco${pass}_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 30 -verbose 1
stage_time $level/eco${pass}_detailed_route $start

# The kit's LEFs carry no antenna rules and it has no diode cell, so the
# check is kept for the record only, as in the partition's route stage.
check_antennas -report_file $out/reports/antenna_eco$pass.rpt

save_stage $to
stage_time $level/eco$pass $start
