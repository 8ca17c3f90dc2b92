# -----------------------------------------------------------------------------
# eco_route.tcl    Timing and routing of the nets that an ECO changed
# -----------------------------------------------------------------------------

# An ECO script leaves its edited database as edit.odb and the nets that it
# changed in eco_nets.txt. Only those nets are routed again. Every other
# wire and guide stays as the frozen layout has it. ECO_DRY=1 reports the
# timing and stops ahead of routing.

source flow/lib/setup.tcl
source flow/lib/db.tcl
source flow/lib/crossings.tcl
set start [clock seconds]
set dry [expr {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY) eq "1"}]

set corners {ss tt ff}
read_db $out/edit.odb
read_timing
set_parasitics
set_dont_use $dont_use
set block [ord::get_db_block]
check_placement -verbose

set file [open $out/eco_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
foreach name $changed {
    if {[$block findNet $name] eq "NULL"} {
        error "eco_route: no net $name"
    }
}

# -----------------------------------------------------------------------------
# Timing through the changed nets
# -----------------------------------------------------------------------------

# Nets without a wire take placement estimates, every other net the frozen
# top's extracted parasitics.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $::env(START_SPEF)
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc func]
foreach name $changed {
    foreach corner {ss ff} type {max min} {
        set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $type -corner $corner] 0]
        if {$path eq ""} {
            error "eco_route: no $type path through $name at $corner"
        }
        puts [format "ECO %s %s slack through %s: %.1f ps" $corner $type $name [get_property $path slack]]
    }
}
report_checks -through [get_nets [lindex $changed end]] -path_delay max -corner ss -format full_clock_expanded

# Slew on the changed nets' pins, worst over the corners
# A changed net keeps its old parasitics from the SPEF, so a long branch
# belongs on a new net, which takes an estimate.
set over 0
foreach name $changed {
    foreach pin [get_pins -of_objects [get_nets $name]] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > 320} {
            puts [format "ECO slew %s on %s: %.1f ps, over 320 ps" [get_full_name $pin] $name $slew]
            incr over
        }
    }
}
puts "ECO slew: $over pins of the changed nets over 320 ps"
if {$over} {
    error "eco_route: $over pins of the changed nets over their slew limit"
}
if {$dry} {
    puts "ECO: ECO_DRY is set, so nothing is routed or saved"
    exit
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
}

# The global router routes only nets that are not special, so every other
# net is special while it runs and keeps its guides.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    $net setSpecial
    lappend held $net
}
global_route -congestion_report_file $out/reports/congestion_eco.rpt
foreach net $held {
    $net clearSpecial
}
foreach name $changed {
    if {![llength [[$block findNet $name] getGuides]]} {
        error "eco_route: the global router gave $name no guide"
    }
}
set blocked [blocked_guides $block 5700]
if {[llength $blocked]} {
    error "eco_route: guides through a block: $blocked"
}
stage_time eco/global_route $start

set_thread_count $threads
detailed_route -output_drc $out/reports/eco_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 30 -verbose 1
stage_time eco/detailed_route $start
check_antennas -report_file $out/reports/antenna_eco.rpt

# The level's finish reads the routed database as the ECO stage's.
save_stage eco
stage_time eco $start
