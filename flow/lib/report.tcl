# -----------------------------------------------------------------------------
# report.tcl    Timing of one stage in one mode
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/db.tcl

set stage  $::env(STAGE)
set mode   $::env(MODE)
set report $out/reports/${stage}_$mode.txt

load_stage $stage [dict get $mode_sdc $mode]
if {$stage in {cts route finish}} {
    set_propagated_clock [all_clocks]
}
if {$stage in {route finish}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set file [open $report w]
foreach corner $corners {
    set scene $corner
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set tns   [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    puts $file [format "%-8s %-8s %-3s setup WNS %8.1f ps  TNS %11.1f ps  hold WNS %7.1f ps" \
        $stage $mode $corner $setup $tns $hold]
}
close $file
puts [exec cat $report]

report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/reports/${stage}_${mode}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_${mode}_electrical.txt
