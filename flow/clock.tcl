source [file join [file dirname [info script]] setup.tcl]
open_stage placed
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own and clock them well ahead of their registers.
# Their clock pins leave clk_core here and join the register tree once it is built.
set sram_pins {}
foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq "clk_core"} {
            lappend sram_pins $iterm
            $iterm disconnect
        }
    }
}

# TRUNK AND TAPS
source [file join [file dirname [info script]] clock_trunk.tcl]

# TRUNK RULE
# Double width and spacing on the trunk from M2 to M7. M1 keeps the default, for pin access.
set tech [[ord::get_db] getTech]
set widths {}
set spacings {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set factor [expr {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7 ? 2 : 1}]
    lappend widths [$layer getName] [expr {$factor * [microns [$layer getWidth]]}]
    lappend spacings [$layer getName] [expr {$factor * [microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# LEAF TREES
# Every net behind a clock gate is listed, or the tree builder leaves it unbuffered. The platform estimates
# clock wires at 51 ohm/um, and M5 has 19.
set_wire_rc -clock -layer M5
set leaf_nets [lmap net $tap_nets {$net getName}]
foreach inst [$::block getInsts] {
    if {![is_gate $inst]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend leaf_nets [$net getName] }
}
lappend leaf_nets clk_smp
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -sink_clustering_enable -apply_ndr none \
    -buf_list [setting CLOCK_LEAF_BUFFERS] -root_buf [lindex [setting CLOCK_LEAF_BUFFERS] end]

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest leaf net below a clk_core tap, where its registers are clocked.
set leaves {}
set pending $tap_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend pending $output
        set buffered 1
    }
    if {!$buffered} { lappend leaves $net }
}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] ok px py
    set nearest ""
    set distance 1e18
    foreach net $leaves {
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} continue
            lassign [[$load getInst] getLocation] x y
            set d [expr {abs($x - $px) + abs($y - $py)}]
            if {$d < $distance} {
                set distance $d
                set nearest $net
            }
        }
    }
    $iterm connect $nearest
    utl::report [format "%s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$nearest getName] [microns $distance]]
}
global_connect
estimate_parasitics -placement

# TAP MATCHING
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_match.tcl]

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the constraints are read again with the tree
# in place. Hold is repaired at both corners with a margin.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin [setting CLOCK_SETUP_MARGIN] -repair_tns 100
repair_timing -hold -hold_margin [setting CLOCK_HOLD_MARGIN]

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage cts
report_stage cts
set report [open $::build/reports/cts.rpt a]
puts $report [format "%-18s %.1f" hold_wns_ps [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $report
