# -----------------------------------------------------------------------------
# ci_place.tcl    Partition through global placement, with flow checks
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/db.tcl
source flow/lib/scan.tcl
set start [clock seconds]
set failures {}

proc fail {check message} {
    global failures
    lappend failures $check
    puts "CI FAIL $check: $message"
}

# -----------------------------------------------------------------------------
# Constraints that match nothing
# -----------------------------------------------------------------------------

# Each pattern of each query in the SDC must find something. OpenSTA only
# warns on an empty match, and the constraint then applies to less.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::ci_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [ci_QUERY {*}$args]
        set patterns [lindex $args end]
        if {[llength $args] == 1 || ![string match -* [lindex $args end-1]]} {
            set flags [lrange $args 0 end-1]
            foreach pattern $patterns {
                if {![llength [ci_QUERY -quiet {*}$flags $pattern]]} {
                    fail sdc "QUERY $pattern matches nothing"
                }
            }
        } elseif {![llength $found]} {
            fail sdc "QUERY $args matches nothing"
        }
        return $found
    }]
}

read_db $::env(CI_DB)
read_timing
set_parasitics
set_dont_use $dont_use
read_sdc $::env(CI_SDC)

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::ci_$query ::$query
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fail macros "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "CI macros checked: [llength $macros]"

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} { fail supply "[$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        }
    }
}
# Cells are not on rows yet, so the grid check covers the grid and the fixed
# instances, and the loop above the supply nets of every cell. Both run on
# the database as built, ahead of the global_connect of stitching.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(CI_OUT)/grid_$net.txt} message]} {
        fail supply "$net grid: $message"
    }
}
puts "CI supply pins unconnected: $open"

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $keep_cells {
        if {[string match $pattern [$inst getName]]} { $inst setDoNotTouch 1 }
    }
}
remove_buffers
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
scan_stitch $scan_chains $scan_exclude $scan_tail

# Legal placement, so that the floorplan rules judge halos on real sites
detailed_placement
puts "CI global placement done in [expr {([clock seconds] - $start) / 60}] min"

# -----------------------------------------------------------------------------
# Unconstrained endpoints and timing setup
# -----------------------------------------------------------------------------

estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup [string trim [sta::redirect_string_end]]
if {$setup ne ""} {
    foreach line [lrange [split $setup \n] 0 20] {
        fail constrained $line
    }
}

write_db $::env(CI_OUT)/global.odb

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures]} {
    puts "CI RESULT FAIL ([lsort -unique $failures])"
    exit 1
}
puts "CI RESULT PASS"
