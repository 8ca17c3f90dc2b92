# -----------------------------------------------------------------------------
# eco.tcl    Timing repair on the routed database
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/db.tcl
set start [clock seconds]

load_stage route
set block [ord::get_db_block]

# Routed parasitics, extracted in a session of their own
# Nets that the repair makes or changes take placement estimates, and every
# other net keeps its extracted parasitics, read over those.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $out/route.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $flow_sdc
puts "ECO before repair"
report_tns
report_worst_slack -max
report_worst_slack -min
stage_time $level/eco_timing $start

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
# The margins are smaller than the global route's, since these parasitics
# are the sign-off's own extraction.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 5 -verbose
stage_time $level/eco_repair $start

# Legalization
# Cells the repair left alone are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)]} continue
    if {$master_before($name) ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement -max_displacement {1000 200}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Rerouting
# Every net whose pins, cells or cell positions changed loses its wires.
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}

# Nets of the cells beside new and moved ones lose their wires as well,
# because such a neighbour's pin can lose its access point (DRT-1231).
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_width 54
set row_height 270
set neighbours 0
foreach inst $locked {
    set box [$inst getBBox]
    set near 0
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
        if {![dict exists $rows $y]} continue
        foreach span [dict get $rows $y] {
            lassign $span left right
            if {$left <= [$box xMax] + $site_width && $right >= [$box xMin] - $site_width} {
                set near 1
                break
            }
        }
        if {$near} break
    }
    if {!$near} continue
    incr neighbours
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
puts "ECO nets rerouted: $changed, beside $neighbours cells"

if {$changed == 0} {
    puts "ECO: the repair changed no net, so nothing is routed again"
    save_stage eco
    stage_time $level/eco $start
    exit
}

# Guides
# With the routed database's guides loaded, the resizer stopped on a net
# whose guides reached one of its seven pins (RSZ-0074), so the repair runs
# before any global route, and every net then gets new guides.
set_global_routing_layer_adjustment $signal_layers 0.25
if {[info exists layer_adjustments]} {
    dict for {layer value} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $value
    }
}
set iterations [expr {[info exists congestion_iterations] ? $congestion_iterations : 50}]
global_route -congestion_iterations $iterations -allow_congestion \
    -congestion_report_file $out/reports/congestion_eco.rpt
stage_time $level/eco_global_route $start

# Detailed routing
# The router can stop with DRT-1231 on a pin of a net that the repair did
# not touch. That net loses its wires too and the route is run again.
set_thread_count $threads
set log $build/$level/logs/$::env(STAGE).log
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1} message]} break
    if {$attempt == 4 || ![string match *DRT-1231* $message]} {
        error $message
    }
    set file [open $log]
    set text [read $file]
    close $file
    set cleared 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "ECO: no instance for $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            puts "ECO: $pin has no access point, [$net getName] is routed again"
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    if {$cleared == 0} {
        error "ECO: DRT-1231 on nets that have no wires left"
    }
}
stage_time $level/eco_detailed_route $start

save_stage eco
stage_time $level/eco $start
