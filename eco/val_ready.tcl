# -----------------------------------------------------------------------------
# val_ready.tcl    START write holds val_ready, on the routed top
# -----------------------------------------------------------------------------

# The values ingress registers val_ready from its hold input, which was BUSY
# alone. The patched RTL holds it with the START write as well, which the
# resynthesized netlist maps to one more input on the AND that gates the
# ready register with the idle state. Here a new AND2 takes the idle state
# and the START flop's inverted output, and drives that input instead.

source flow/lib/setup.tcl
source flow/lib/db.tcl

read_db $::env(START_DB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Netlist edit
# -----------------------------------------------------------------------------

# The database keeps a backslash ahead of each bracket of a flop's name.
proc only_inst {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# Driver of a net, back through buffers
proc source_term {net} {
    while 1 {
        set term [driver_term $net]
        if {$term eq "NULL"} {
            return NULL
        }
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $term
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc input_terms {inst} {
    set terms {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend terms $term
        }
    }
    return $terms
}

set ready_flop [only_inst $block {u_values.val_ready$*}]
set start_flop [only_inst $block {u_regs.start_write$*}]
set state_flops [list [only_inst $block {u_control.state\[0\]$*}] [only_inst $block {u_control.state\[1\]$*}]]
set start_n [[$start_flop findITerm QN] getNet]

# The idle gate: both of its inputs come from the state flops' QN, so it
# gives state == IDLE (0)
proc idle_gate {term state_flops} {
    set source [source_term [$term getNet]]
    if {$source eq "NULL"} {
        return 0
    }
    set gate [$source getInst]
    set roots {}
    foreach input [input_terms $gate] {
        set root [source_term [$input getNet]]
        if {$root eq "NULL" || [[$root getMTerm] getName] ne "QN"} {
            return 0
        }
        lappend roots [$root getInst]
    }
    return [expr {[lsort $roots] eq [lsort $state_flops]}]
}

# The gate input that the idle state drives, in the ready flop's data cone
set frontier [list [[$ready_flop findITerm D] getNet]]
set seen {}
set hold_terms {}
for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $frontier {
        set term [driver_term $net]
        if {$term eq "NULL"} continue
        set inst [$term getInst]
        if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isSequential]} continue
        dict set seen [$inst getName] 1
        foreach input [input_terms $inst] {
            if {[idle_gate $input $state_flops]} {
                lappend hold_terms $input
            } else {
                lappend next [$input getNet]
            }
        }
    }
    set frontier $next
}
if {[llength $hold_terms] != 1} {
    error "eco: the idle state enters the ready cone at [llength $hold_terms] pins"
}
set hold_term [lindex $hold_terms 0]
set hold_inst [$hold_term getInst]
set idle_net [$hold_term getNet]
puts "ECO idle state enters at [$hold_inst getName]/[[$hold_term getMTerm] getName] ([[$hold_inst getMaster] getName]), net [$idle_net getName]; START flop QN net [$start_n getName]"

# Each new cell takes the place of the filler or decap cell nearest to the
# cell that it serves, so no other cell moves.
proc place_in_filler {block master near name} {
    lassign [$near getLocation] near_x near_y
    set filler NULL
    set best 0
    foreach inst [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        if {[[$inst getMaster] getWidth] < [$master getWidth]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
        if {$filler eq "NULL" || $distance < $best} {
            set filler $inst
            set best $distance
        }
    }
    if {$filler eq "NULL"} {
        error "eco: no filler cell as wide as [$master getName]"
    }
    lassign [$filler getLocation] x y
    set orient [$filler getOrient]
    puts "ECO $name takes the place of [$filler getName] ([[$filler getMaster] getName]) at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, [expr {$best / 1000.0}] um from [$near getName]"
    odb::dbInst_destroy $filler
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set db [ord::get_db]
set gate [place_in_filler $block [$db findMaster AND2x2_ASAP7_75t_R] $hold_inst eco_ready_hold]
set hold_n [odb::dbNet_create $block eco_ready_hold_n]
$hold_term disconnect
$hold_term connect $hold_n
[$gate findITerm A] connect $idle_net
[$gate findITerm Y] connect $hold_n

# The START flop's QN is an SDFHx1 output, and the new gate lies about 190
# um from it, so a buffer beside the flop drives that branch. Without it
# the gate's input read 467 ps of slew at SS against 320 (E1).
set buffer [place_in_filler $block [$db findMaster BUFx4f_ASAP7_75t_R] $start_flop eco_start_buffer]
set start_far [odb::dbNet_create $block eco_start_n]
[$buffer findITerm A] connect $start_n
[$buffer findITerm Y] connect $start_far
[$gate findITerm B] connect $start_far

# The nets to route again, and the edited database
set file [open $out/eco_nets.txt w]
puts $file [join [list [$idle_net getName] [$start_n getName] [$start_far getName] [$hold_n getName]] \n]
close $file
write_db $out/edit.odb
