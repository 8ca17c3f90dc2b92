# -----------------------------------------------------------------------------
# db.tcl    Libraries, corners and stage databases
# -----------------------------------------------------------------------------

# Physical views
proc read_physical {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

# Timing views, one corner each
# Cell libraries go first, so the session's units are ps and fF.
proc read_timing {{only {}}} {
    global corners macro_libs partition_libs
    global platform
    source $platform/liberty_suppressions.tcl
    set used [expr {$only eq "" ? $corners : $only}]
    define_corners {*}$used
    foreach corner $used {
        foreach lib [concat [cell_libs $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
        if {[info exists partition_libs]} {
            read_liberty -corner $corner [dict get $partition_libs $corner]
        }
    }
}

# Parasitic estimates
proc set_parasitics {} {
    global platform signal_layers clock_layers
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Stage databases
proc load_stage {stage {sdc ""}} {
    global out flow_sdc dont_use
    read_db $out/$stage.odb
    read_timing
    set_parasitics
    set_dont_use $dont_use
    read_sdc [expr {$sdc eq "" ? $flow_sdc : $sdc}]
}

proc save_stage {stage} {
    global out
    write_db $out/$stage.odb
    write_verilog $out/$stage.v
}

proc stage_time {label start} {
    puts [format "STAGE %-22s %6.1f min" $label [expr {([clock seconds] - $start) / 60.0}]]
}
