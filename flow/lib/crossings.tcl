# -----------------------------------------------------------------------------
# crossings.tcl    Global routes through a hardened block's obstruction
# -----------------------------------------------------------------------------

# With -allow_congestion the global router keeps routes over edges that have
# no capacity at all. In T21's ECO stage, where every net was routed again,
# two nets between pairs of buffers on either side of u_part2 took a 151 um
# M2 guide straight through the partition's obstruction, in a row where its
# M6 is blocked too; the other paths over the partition ran through
# congested M6 bands. The detailed router then stood at 15 violations from
# its 4th round to its 6th, among them via stacks of those two nets into
# u_part2 on M2 to M6, and grew to 46 GB in its 7th (scratch run of
# 252fefa, runs/routing.rst, section 12). The route stage's guides of the
# same nets crossed in M6 bands.

# Obstruction rectangles of every block instance, in the top's database
# units: {layer {{instance x1 y1 x2 y2} ...}}
proc block_obstructions {block} {
    set rects {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            error "crossings: [$inst getName] has orientation $orient"
        }
        foreach obs [$master getObstructions] {
            set x1 [$obs xMin]
            set y1 [$obs yMin]
            set x2 [$obs xMax]
            set y2 [$obs yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            dict lappend rects [[$obs getTechLayer] getName] \
                [list [$inst getName] [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
        }
    }
    return $rects
}

# Nets with a guide that lies across its whole width inside a block's
# obstruction on the guide's layer and runs inside it for more than
# min_length database units: {net instance layer} each. Guides that reach a
# few gcells into a block, to a pin at its edge, stay below that length.
proc blocked_guides {block min_length} {
    set rects [block_obstructions $block]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {![dict exists $rects $layer]} continue
            set box [$guide getBox]
            set gx1 [$box xMin]
            set gy1 [$box yMin]
            set gx2 [$box xMax]
            set gy2 [$box yMax]
            foreach rect [dict get $rects $layer] {
                lassign $rect name x1 y1 x2 y2
                if {$gx2 <= $x1 || $gx1 >= $x2 || $gy2 <= $y1 || $gy1 >= $y2} continue
                set across_y [expr {$gy1 >= $y1 && $gy2 <= $y2}]
                set across_x [expr {$gx1 >= $x1 && $gx2 <= $x2}]
                set run_x [expr {min($gx2, $x2) - max($gx1, $x1)}]
                set run_y [expr {min($gy2, $y2) - max($gy1, $y1)}]
                if {($across_y && $run_x > $min_length) || ($across_x && $run_y > $min_length)} {
                    lappend found [list [$net getName] $name $layer]
                    break
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Rows of a block instance where layer is free across its whole width, as
# {y1 y2} pairs in the top's database units. Obstructions narrower than half
# the block (pin wires at its edges) do not count.
proc free_rows {block inst_name layer} {
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    set half [expr {([$box xMax] - [$box xMin]) / 2}]
    set blocked {}
    set rects [block_obstructions $block]
    if {[dict exists $rects $layer]} {
        foreach rect [dict get $rects $layer] {
            lassign $rect name x1 y1 x2 y2
            if {$name ne $inst_name || $x2 - $x1 < $half} continue
            lappend blocked [list $y1 $y2]
        }
    }
    set rows {}
    set y [$box yMin]
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span y1 y2
        if {$y1 > $y} {
            lappend rows [list $y $y1]
        }
        set y [expr {max($y, $y2)}]
    }
    if {$y < [$box yMax]} {
        lappend rows [list $y [$box yMax]]
    }
    return $rows
}

# Moves the movable cells of each blocked net that the caller counts as new
# (the proc is_new gives 1 for an instance name) to the centre of the free
# row of layer nearest to the net's pins, keeping their x, so that the net
# crosses the block in that row. Returns the names of the cells moved.
proc move_to_free_rows {block blocked layer is_new} {
    set moved {}
    foreach item $blocked {
        lassign $item net_name inst_name
        set net [$block findNet $net_name]
        set cells {}
        set ys {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            if {![$is_new [$inst getName]]} continue
            lappend cells $inst
        }
        if {![llength $cells] || ![llength $ys]} {
            puts "crossings: $net_name has no new movable cell"
            continue
        }
        set centre [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set best ""
        foreach row [free_rows $block $inst_name $layer] {
            lassign $row y1 y2
            set middle [expr {($y1 + $y2) / 2}]
            if {$best eq "" || abs($middle - $centre) < abs($best - $centre)} {
                set best $middle
            }
        }
        if {$best eq ""} {
            error "crossings: $inst_name has no free $layer row"
        }
        foreach inst $cells {
            lassign [$inst getLocation] x y
            set height [[$inst getMaster] getHeight]
            $inst setLocation $x [expr {$best - $height / 2}]
            lappend moved [$inst getName]
            puts [format "crossings: %s of %s from y %.3f to %.3f um (free %s row of %s)" \
                [$inst getName] $net_name [expr {$y / 1000.0}] [expr {($best - $height / 2) / 1000.0}] $layer $inst_name]
        }
    }
    return [lsort -unique $moved]
}
