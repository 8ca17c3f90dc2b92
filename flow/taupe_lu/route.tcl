# -----------------------------------------------------------------------------
# route.tcl    Top detailed routing, one round for the ECO stage
# -----------------------------------------------------------------------------

# The top finishes from its ECO stage, not from this one. The ECO stage's
# first pass only extracts this database's parasitics, repairs the timing on
# them and then routes every net again from its own guides, so the wires it
# reads need every net routed, not a clean route. The first round (round 0)
# routes every net. T25's route stage took 44 min for it (15,416
# violations), 53 min for round 1, 25 min for rounds 2 to 4 (11
# violations), and then held between 10 and 16 shorts from round 6 to round
# 21 (3.4 h in) without converging; the later rounds move wires only inside
# the violations' tiles. The router stops after the round that
# -droute_end_iter names, so 0 routes round 0 alone (1 gave two rounds).
# The partition's route stage, which it finishes from, runs to convergence
# (flow/lib/route.tcl).

source flow/lib/setup.tcl
source flow/lib/db.tcl
set start [clock seconds]

load_stage groute
set_propagated_clock [all_clocks]

set_thread_count $threads
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 0 -verbose 1
stage_time $level/detailed_route $start

save_stage route
stage_time $level/route $start
