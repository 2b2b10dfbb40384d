# The compact derivative's tree stage: revision A's (flow/clock.tcl), with taps in rows by region
# (clock_trunk.tcl of this folder), every clock net above the leaves estimated on the trunk's layers, and the scan
# chains ordered by clock leaf ahead of the timing repair. Revision A's script stays as released.
set flow_dir [file join [file dirname [info script]] ..]
set own_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
open_stage placed

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TRUNK AND TAPS
source [file join $flow_dir clock_leaf.tcl]
source [file join $own_dir clock_trunk.tcl]

# TRUNK RULE
# Double spacing on the trunk from M2 to M7, at the default width. A wire of twice the minimum width breaks
# the kit's width rules (M4.W.3 to M6.W.3, an even multiple of the minimum) and its rectangle-only rule at
# vias. M1 keeps the default spacing, for pin access.
set tech [[ord::get_db] getTech]
set widths {}
set spacings {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set factor [expr {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7 ? 2 : 1}]
    lappend widths [$layer getName] [microns [$layer getWidth]]
    lappend spacings [$layer getName] [expr {$factor * [microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# LEAF TREES
# Our own trees below every tap: leaf clusters of bounded size and span, each with its own leaf buffer or copy
# of its clock gate, and branch levels of equal depth above them. The SRAM clock pins are sinks like the
# registers. Behind the divider, each register-bank gate and the divider's own tap get a tree of their own.
dict for {tap net} $tap_outputs {
    set gated [expr {[dict exists $gated_loads $tap] ? [dict get $gated_loads $tap] : {}}]
    set count [build_tap_tree clock_$tap $net $gated]
    utl::report "Tap $tap: $count leaf drivers"
}
build_leaf_tree clock_cfg [[$cfg_tap findITerm Y] getNet]
set index 0
foreach gate $cfg_gates {
    build_leaf_tree clock_cfg_gate_$index [[$gate findITerm GCLK] getNet]
    incr index
}
# The register-bank gates lie in groups across the die. One level of branch buffers, one for each compact group,
# keeps every gate on a short wire: count-balanced halves joined groups 100 um apart under one buffer, whose
# gates then set every tap's matching target (route-3). The divider's output and the branch nets take the
# trunk's rule.
set cfg_items [sink_items $cfg_match_pins]
if {[llength $cfg_items] <= $branch_fanout} {
    connect_items $cfg_net $cfg_items
    set cfg_branch_nets {}
} else {
    # Named apart from the divider tap's own tree, whose branch buffers are clock_cfg_branch_* once it has more
    # than one level (revision A's has one, and its script uses this name for the groups).
    set cfg_branch_nets [compact_branches clock_cfg_group $cfg_net $cfg_items [setting CLOCK_BRANCH_SPAN]]
}
foreach net [concat [list $cfg_net] $cfg_branch_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::report "Clock gate copies: [tcl::mathop::+ {*}[dict values $gate_copies]]"

# CLK_SMP
# The tree builder makes the clk_smp tree and the trees behind its clock gates.
set smp_nets clk_smp
foreach inst [$::block getInsts] {
    if {[is_gate $inst] && [[[$inst findITerm CLK] getNet] getName] eq "clk_smp"} {
        lappend smp_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $smp_nets -sink_clustering_enable -apply_ndr none \
    -buf_list [setting CLOCK_LEAF_BUFFERS] -root_buf [lindex [setting CLOCK_LEAF_BUFFERS] end]
global_connect

# SRAM CLOCK PINS ON THE CLK_SMP TREE
# The tree builder hung the capture SRAMs' write clocks three to a leaf buffer, up to 50 um from each, and the
# write-data hold at the register file then moved by 25 ps with each detailed route (route-3b). Every SRAM
# clock pin that still shares its net with another load gets a leaf buffer of its own beside the pin.
set index 0
foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set loads 0
        foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
        if {$loads < 2} continue
        lassign [lindex [sink_items [list $iterm]] 0] x y
        add_buffer clock_smp_macro_$index [setting CLOCK_LEAF_BUFFER] $x $y $net [list $iterm]
        incr index
    }
}
utl::report "SRAM clock pins given a leaf buffer of their own on the clk_smp tree: $index"

# PARASITICS
# Leaf clock nets are estimated on M5. Every clock net above the leaves, from the root to the leaf drivers'
# inputs, is estimated with CLOCK_TRUNK_WIRE_RC (M6 and M7): the global router's clock range (MIN_CLOCK_LAYER
# = M6) binds exactly those nets, and keeps the leaf nets on the signal range. A net is above the leaves when
# every load is a clock buffer, a clock gate or the divider.
proc upper_clock_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads 0
        set upper 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|ICG|INV|HB)} $master] || [[$iterm getMTerm] getName] ni {A CLK}} {
                set upper 0
                break
            }
        }
        if {$upper && $loads > 0} { lappend nets $net }
    }
    return $nets
}

proc estimate_clock_parasitics {} {
    estimate_parasitics -placement
    lassign [setting CLOCK_TRUNK_WIRE_RC] h_resistance h_capacitance v_resistance v_capacitance
    set_wire_rc -clock -h_resistance $h_resistance -h_capacitance $h_capacitance \
        -v_resistance $v_resistance -v_capacitance $v_capacitance
    foreach net [upper_clock_nets] { est::estimate_parasitic_net [get_nets [$net getName]] }
    set_wire_rc -clock -layer M5
}
estimate_clock_parasitics

# TAP MATCHING
set_propagated_clock [all_clocks]
source [file join $flow_dir clock_match.tcl]

# SCAN ORDER
# With the leaf trees built, each chain is ordered by leaf net ahead of the repair, so that hold repair sees the
# final chains.
source [file join $own_dir scan_order.tcl]

proc hold_buffers {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match hold* [$inst getName]]} { incr count }
    }
    return $count
}

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the constraints are read again with the tree
# in place. The enables of the copied clock gates are buffered first. Hold is repaired at both corners with a
# margin.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_clock_parasitics
repair_design
repair_timing -setup -setup_margin [setting CLOCK_SETUP_MARGIN] -repair_tns 100
repair_timing -hold -hold_margin [setting CLOCK_HOLD_MARGIN]

# One hold pass stops short on the scan hops (RSZ-0064), and a second one finishes them.
repair_timing -hold -hold_margin [setting CLOCK_HOLD_MARGIN]
utl::report "Hold buffers in the design: [hold_buffers]"

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage cts
report_stage cts
set report [open $::build/reports/cts.rpt a]
puts $report [format "%-18s %.1f" hold_wns_ps [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $report [format "%-18s %d" hold_buffers [hold_buffers]]
close $report
