# -----------------------------------------------------------------------------
# place.tcl    Placement stage: global, scan chains, repair, legal
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/db.tcl
source flow/lib/scan.tcl
set start [clock seconds]

load_stage floorplan

# Global placement
# Synthesis buffers go first, so that timing-driven placement sees the
# real loads and repair_design rebuffers what it needs. The RTL's own clock
# buffers are kept, since remove_buffers takes every buffer.
foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $keep_cells {
        if {[string match $pattern [$inst getName]]} { $inst setDoNotTouch 1 }
    }
}
remove_buffers
set place_density [expr {[info exists place_density] ? $place_density : 0.62}]
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
stage_time $level/global_placement $start

if {[info exists ::env(STOP_AFTER_GLOBAL)]} {
    save_stage global
    return
}

# Scan chains by location
scan_stitch $scan_chains $scan_exclude $scan_tail

# Port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design
stage_time $level/repair_design $start

# Setup repair ahead of the tree, mostly long boundary wires and sizing
repair_timing -setup -setup_margin 0 -repair_tns 50 -skip_last_gasp
stage_time $level/repair_timing $start

# Legal placement
# A top cell that global placement leaves over a partition can lie more
# than the default 27 um from a free site (DPL-0036).
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
save_stage place
stage_time $level/place $start
