# -----------------------------------------------------------------------------
# route.tcl    Global and detailed routing with repair between
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/db.tcl
set start [clock seconds]

load_stage cts
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $flow_sdc

# Global routing
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $out/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
stage_time $level/global_route $start

# Repair on global routes
source flow/$level/eco.tcl
repair_after route
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed routing
set_thread_count $threads
detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
stage_time $level/detailed_route $start

save_stage route
stage_time $level/route $start
