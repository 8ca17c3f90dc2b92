# -----------------------------------------------------------------------------
# setup.tcl    Partition lu_part settings
# -----------------------------------------------------------------------------

set design       lu_part
set macro_names  {fakeram_256x64 fakeregfile_128x64}
foreach name $macro_names {
    lappend macro_lefs $lef_dir/$name.lef
    lappend macro_libs $lib_dir/$name.lib
}

# Routing
set signal_layers M2-M6
set clock_layers  M4-M6
set top_layer     M6

# Constraints
set flow_sdc   constraints/lu_part/flow.sdc
set mode_sdc   {func constraints/lu_part/func.sdc capture constraints/lu_part/capture.sdc shift constraints/lu_part/shift.sdc}

# Buffers placed by hand in the RTL
set keep_cells {}

# Scan
set scan_chains  8
set scan_enable  scan_en
set scan_tail    {}
set scan_exclude {}

# Utilization at placement, standard cells and macros over the core
set target_util  0.53
