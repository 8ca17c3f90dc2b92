# -----------------------------------------------------------------------------
# setup.tcl    Libraries, corners and level settings
# -----------------------------------------------------------------------------

set level     $::env(LEVEL)
set build     $::env(BUILD_DIR)
set out       $build/$level
set threads   $::env(THREADS)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set lef_dir   $platform/lef

# Threshold flavors
# The first flavor gives the flops and the clock buffers.
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : {L R}}]
set vt_main [lindex $vt_list 0]

# Liberty by corner
# Macros ship one typical view, which serves every corner and is derated.
set corner_tag  {ss SS ff FF tt TT}
set corners     {ss ff}

proc cell_libs {corner} {
    global lib_dir vt_list corner_tag
    set tag [dict get $corner_tag $corner]
    set files {}
    foreach vt $vt_list {
        set flavor [expr {$vt eq "L" ? "LVT" : $vt eq "R" ? "RVT" : "SLVT"}]
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] name date
            lappend files $lib_dir/asap7sc7p5t_${name}_${flavor}_${tag}_nldm_$date.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
    }
    return [lsort -unique $files]
}

proc seq_lib {corner} {
    global lib_dir vt_main corner_tag
    set flavor [expr {$vt_main eq "L" ? "LVT" : $vt_main eq "R" ? "RVT" : "SLVT"}]
    return $lib_dir/asap7sc7p5t_SEQ_${flavor}_[dict get $corner_tag $corner]_nldm_220123.lib
}

# Physical views
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept from synthesis and repair
# DFFHQx4 has no scan twin, and the x1p and xp cells congest the rows.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high  [list TIEHIx1_ASAP7_75t_$vt_main H]
set tie_low   [list TIELOx1_ASAP7_75t_$vt_main L]
set buffer    [list BUFx2_ASAP7_75t_$vt_main A Y]
set tap_cell  TAPCELL_ASAP7_75t_$vt_main
set site      asap7sc7p5t

# Clock period for synthesis, in ps
set clock_period 1250

# Level settings
set macro_lefs {}
set macro_libs {}
source flow/$level/setup.tcl
