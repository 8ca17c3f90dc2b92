# -----------------------------------------------------------------------------
# finish.tcl    Fill, extraction and hand-off views
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/db.tcl
set start [clock seconds]

load_stage route

# Filler cells
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
        DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Views
write_def $out/final.def
save_stage final
foreach corner $corners {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/final_$corner.spef
    break
}
stage_time $level/finish $start
