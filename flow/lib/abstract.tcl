# -----------------------------------------------------------------------------
# abstract.tcl    Partition LEF and Liberty, one corner a session
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/db.tcl

set corner $::env(CORNER)
set source $::env(SOURCE)
file mkdir $out/abstract

# The finish stage saves its database as final.odb.
read_db $out/[expr {$source eq "finish" ? "final" : $source}].odb
read_timing $corner
set_parasitics

# write_timing_model counts an input's driving cell into every arc, so the
# views are written from the constraints without it.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc [dict get $mode_sdc func]
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# The view keeps the scan enable's checks, which the top times at the mode
# switches.
unset_case_analysis [get_ports scan_en]

# Input transitions
# The model's input checks are scalars at one transition. Setup checks are
# built at the transition each data input then demands as max_transition,
# hold checks at 0 ps. At 0 ps alone the setup checks were 49 to 75 ps
# optimistic against flat timing (runs/signoff.rst, section 3.3).
set input_slew 200
set clock_slew 60
set data_inputs [all_inputs -no_clocks]
set data_names {}
foreach port $data_inputs {
    dict set data_names [get_full_name $port] 1
}
set clock_ports {}
foreach port [all_inputs] {
    if {![dict exists $data_names [get_full_name $port]]} {
        lappend clock_ports $port
    }
}
set_input_transition $clock_slew $clock_ports

if {$source eq "finish"} {
    read_spef $out/final.spef
} else {
    estimate_parasitics -placement
}
if {$source in {cts groute route finish}} {
    set_propagated_clock [all_clocks]
}
set model ${design}_$corner
foreach {view slew} [list hold 0 setup $input_slew] {
    set_input_transition $slew $data_inputs
    write_timing_model -library_name $model -cell_name $design $out/abstract/$model.$view.lib
    set file [open $out/abstract/$model.$view.lib]
    set model_lines($view) [split [read $file] \n]
    close $file
}
if {[llength $model_lines(hold)] != [llength $model_lines(setup)]} {
    error "abstract: the hold and setup models of $corner differ in shape"
}

# Merged view
# The model's pins carry no max_transition, so neither the top's repair nor
# its sign-off saw T17's partition inputs at up to 1,168 ps.
set text {}
set pin {}
set type {}
set limited 0
set held 0
foreach hold_line $model_lines(hold) line $model_lines(setup) {
    if {[regexp {^\s*timing\(\)} $line]} {
        set type {}
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> name]} {
        set type $name
    }
    if {[string match hold_* $type] && [regexp {^\s*values\(} $line]} {
        set line $hold_line
        incr held
    } elseif {[regsub -all {[-+0-9.eE]+} $hold_line #] ne [regsub -all {[-+0-9.eE]+} $line #]} {
        error "abstract: the hold and setup models of $corner differ at: $line"
    }
    lappend text $line
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin {}
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $data_names $pin]} {
        lappend text [format "%smax_transition : %.1f;" $indent $input_slew]
        incr limited
        set pin {}
    }
}
if {$limited != [llength $data_inputs]} {
    error "abstract: max_transition on $limited pins, [llength $data_inputs] data inputs"
}
set file [open $out/abstract/$model.lib w]
puts -nonewline $file [join $text \n]
close $file
puts "ABSTRACT $model.lib: $limited inputs, setup at $input_slew ps, hold at 0 ps ($held values), clock at $clock_slew ps"
set file [open $out/abstract/source w]
puts $file $source
close $file

# M6 wires and via pads of a net inside the bands, in um
proc band_m6_shapes {wire bands dbu} {
    set rects {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set item [$shape cget -shape]
            set boxes {}
            if {[$item isVia]} {
                set via [$item getTechVia]
                if {$via eq "NULL"} {
                    set via [$item getVia]
                }
                set vx {}
                set vy {}
                foreach box [$via getBoxes] {
                    lappend vx [$box xMin] [$box xMax]
                    lappend vy [$box yMin] [$box yMax]
                }
                set dx [expr {[$item xMin] - [tcl::mathfunc::min {*}$vx]}]
                set dy [expr {[$item yMin] - [tcl::mathfunc::min {*}$vy]}]
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ne "M6"} continue
                    lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                }
            } elseif {[[$item getTechLayer] getName] eq "M6"} {
                lappend boxes [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
            }
            foreach box $boxes {
                set rect [lmap value $box {expr {$value / double($dbu)}}]
                foreach band $bands {
                    if {[lindex $rect 3] > [lindex $band 0] && [lindex $rect 1] < [lindex $band 1]} {
                        lappend rects $rect
                        break
                    }
                }
            }
        }
    }
    return $rects
}

# M6 rectangles of a block pin, in um
proc pin_m6_rects {pin dbu} {
    set rects {}
    foreach bpin [$pin getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M6"} continue
            lappend rects [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return $rects
}

# Rectangles of a list that touch the seeds, directly or through each other
proc touching_shapes {seeds rects} {
    set joined {}
    set reached $seeds
    set changed 1
    while {$changed} {
        set changed 0
        foreach rect $rects {
            if {$rect in $joined} continue
            lassign $rect x0 y0 x1 y1
            foreach other $reached {
                lassign $other u0 v0 u1 v1
                if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
                    lappend joined $rect
                    lappend reached $rect
                    set changed 1
                    break
                }
            }
        }
    }
    return $joined
}

# Extra M6 rectangles on pins of LEF text
proc extend_lef_pins {text extra} {
    set result {}
    set pin {}
    set layer {}
    foreach line [split $text \n] {
        lappend result $line
        if {[regexp {^  PIN (\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> name]} {
            set layer $name
        } elseif {$layer eq "M6" && [regexp {^(\s+)RECT } $line -> indent] && [dict exists $extra $pin]} {
            foreach rect [dict get $extra $pin] {
                lappend result [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
            }
            dict unset extra $pin
        }
    }
    if {[dict size $extra] > 0} {
        error "abstract: no M6 port for the pin wires of [dict keys $extra]"
    }
    return [join $result \n]
}

# The LEF is written once. The partition's keeps the bands open on M6 for
# the top's buses.
if {$corner eq "ss" && $level ne "lu_part"} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef
} elseif {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/$design.raw.lef

    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set width  [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M6"} continue
        lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    set bands [lsort -real -index 0 $bands]

    # Obstructions: M1 to M5 whole, M6 outside the bands
    set lines {}
    lappend lines "  OBS"
    foreach layer {M1 M2 M3 M4 M5} {
        lappend lines "    LAYER $layer ;"
        lappend lines [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
    }
    lappend lines "    LAYER M6 ;"
    set low 0.0
    foreach band $bands {
        lappend lines [format "      RECT 0.000 %.3f %.3f %.3f ;" $low $width [lindex $band 0]]
        set low [lindex $band 1]
    }
    lappend lines [format "      RECT 0.000 %.3f %.3f %.3f ;" $low $width $height]
    lappend lines "  END"

    # The edge pins' own wires reach up to 0.49 um into the bands, past the
    # 0.2 um pins, and the top shorted to them (runs/routing.rst, section 9).
    # The shapes that touch a pin, directly or through each other, join its
    # port; any other M6 there is obstruction. T19 took every shape of a
    # pin's net into its port, and its route reached fo_data[47] from M7 at
    # a via pad on another track, beside a supply strap, and ended on that
    # short. T20 made every shape obstruction: the top's wires then ended
    # against them at the pins, and its route stood at 581 violations
    # (408 M6 end-of-line keep-outs in the third round) after 7 rounds.
    set extra [dict create]
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set rects [band_m6_shapes $wire $bands $dbu]
        set pins [$net getBTerms]
        set joined {}
        if {[llength $pins] == 1} {
            set pin [lindex $pins 0]
            set joined [touching_shapes [pin_m6_rects $pin $dbu] $rects]
            if {[llength $joined] > 0} {
                dict set extra [$pin getName] $joined
            }
        }
        foreach rect $rects {
            if {$rect in $joined} continue
            set lines [linsert $lines end-1 [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$rect]]
            incr shapes
        }
    }
    set file [open $out/abstract/$design.raw.lef]
    set text [read $file]
    close $file
    set text [extend_lef_pins $text $extra]
    puts "ABSTRACT pin wires: [dict size $extra] pins extended, $shapes other M6 shapes in the bands as obstruction"
    regsub {\n  OBS\n.*?\n  END\n} $text "\n[join $lines \n]\n" text
    set file [open $out/abstract/$design.lef w]
    puts -nonewline $file $text
    close $file
    puts "ABSTRACT $design.lef with [llength $bands] open bands"
}
