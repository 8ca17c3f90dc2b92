# -----------------------------------------------------------------------------
# pdn.tcl    Power grid of a partition or of the top
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {![info exists partition]} {

    # -------------------------------------------------------------------------
    # Partition: rails, M5 and M6 straps, supply pins on M6
    # -------------------------------------------------------------------------

    define_pdn_grid -name core -voltage_domains CORE -pins {M6}
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # SRAM and regfile supply pins are M4 rows, crossed by dense M5 straps.
    # The core straps stop 0.3 um above and below a macro, so that they
    # still reach the M6 strap over its edge. With the 2 um halo the first
    # row above a pattern SRAM was fed over 16 um of M5 alone and dropped
    # 0.604% on VSS.
    define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names \
        -halo {2.0 0.3 2.0 0.3}
    add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}

} else {

    # -------------------------------------------------------------------------
    # Top: rails and M5 and M6 straps in the logic, M7 to M9 over all
    # -------------------------------------------------------------------------

    define_pdn_grid -name core -voltage_domains CORE
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.0 -offset 2.0
    # M8 and M9 are 2 um wide at most, so each rail takes a group of straps
    # there, and each bump pad covers an M9 group.
    foreach offset $mesh_offsets {
        add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $offset
    }
    foreach offset $bump_offsets {
        add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $bump_spacing -pitch $bump_pitch -offset $offset
    }
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # V6 cuts must stand 45 nm apart, more than the default array gives.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid core -layers {M7 M8}
    # V8 cuts need a wider pitch, or the GDS wires check fails.
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # Partitions offer their M6 straps, joined from M7.
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition \
        -halo {0.0 0.0 0.0 0.0}
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

    # Operation SRAMs: M5 straps over their M4 supply rows
    define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names \
        -halo {2.0 2.0 2.0 2.0}
    add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}

    # The top's M6 straps stay off the partitions and out of the channels
    # level with the bands, which carry the row buses from one partition to
    # the next. Blockages steer pdngen and go after it.
    set block    [ord::get_db_block]
    set m6       [[ord::get_db_tech] findLayer M6]
    set core     [$block getCoreArea]
    set steering {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} continue
        set box [$inst getBBox]
        lappend steering [odb::dbObstruction_create $block $m6 \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set base [$box yMin]
    }
    set solid {}
    foreach obstruction [[[ord::get_db] findMaster $partition] getObstructions] {
        if {[[$obstruction getTechLayer] getName] ne "M6"} continue
        lappend solid [list [$obstruction yMin] [$obstruction yMax]]
    }
    set solid [lsort -integer -index 0 $solid]
    for {set k 1} {$k < [llength $solid]} {incr k} {
        set low  [expr {$base + [lindex $solid [expr {$k - 1}] 1]}]
        set high [expr {$base + [lindex $solid $k 0]}]
        lappend steering [odb::dbObstruction_create $block $m6 [$core xMin] $low [$core xMax] $high]
    }
    puts "PDN M6 kept out of [expr {[llength $solid] - 1}] bands across the row"
}

pdngen

if {[info exists steering]} {
    foreach obstruction $steering {
        odb::dbObstruction_destroy $obstruction
    }
}
