source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set input [setting ECO_INPUT]
set output [setting ECO_OUTPUT]
set mode [setting ECO_MODE]
open_stage $input
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# PARASITICS
# The routed wires as extracted for sign-off. Nets that a repair changes are timed on global routes, and in
# the second pass the first pass's nets keep their extracted wires up to the cells it added.
read_extracted $::build/[setting ECO_SPEF].spef

proc figures {} {
    set slews [sta::max_slew_violation_count]
    return [format "setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f slew_pins %d" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] $slews]
}
set report [open $::build/reports/${output}_repair.rpt w]
puts $report "mode $mode"
puts $report "before [figures]"

# SNAPSHOT
set placed {}
foreach inst [$::block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc connections {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set wired {}
foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set wired [$net getName] [connections $net]
}

# REPAIR
# Functional mode repairs slew, setup and hold with scan_en free. Shift mode repairs hold only, since its
# 5 ns period leaves setup ample, and it also sees the crossings between clk_smp and clk_core, which are one
# tester clock there. One hold pass stops short on some endpoints (RSZ-0064), and a second one finishes them.
global_route -start_incremental
if {$mode eq "func"} {
    repair_design
    repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN] -repair_tns 100
}
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN]
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN]

# LEGALIZATION
# Cells that kept their master and place are locked, so only new and resized cells move.
set locked {}
foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
set added 0
set resized 0
set moved {}
foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        incr added
        continue
    }
    set old [dict get $placed $name]
    set new [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[lindex $old 0] ne [lindex $new 0]} { incr resized }
    if {$old ne $new} { dict set moved $name 1 }
}

# TOUCHED NETS
# A net loses its wires when its pins changed or one of its cells was resized or moved, and is routed again.
set rerouted 0
foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set touched [expr {![dict exists $wired $name] || [dict get $wired $name] ne [connections $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}

utl::report "ECO $mode: $added cells added, $resized resized, [dict size $moved] moved or resized, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $::build/reports/${output}_congestion.rpt
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "nets_rerouted $rerouted"

# The first pass leaves its nets to the second pass's detailed route, which takes as long for a few nets as
# for many.
if {![setting ECO_ROUTE]} {
    write_stage $output
    close $report
    exit
}

# DETAILED ROUTE
# Every net is routed again from its global route. Routed with the untouched nets' wires kept, the router
# stopped twice in its third iteration (DRT-1231) on pins of nets that it wanted to reroute and whose access
# it had not analysed: an SI pin beside a hold buffer, and a copied clock gate's output.
foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route -output_drc $::build/reports/${output}_drc.rpt -droute_end_iter [setting ROUTE_END_ITERATION] \
    -verbose 1
if {![design_is_routed]} {
    utl::error FLW 70 "Nets are left unrouted after the $mode repair."
}
check_antennas -report_file $::build/reports/${output}_antennas.rpt

write_stage $output
report_stage $output extracted
puts $report "after [figures]"
close $report
