source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set start_time [clock seconds]
open_stage eco_flag
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# QUERIES
# Net names in the database escape the brackets of a bus bit.
proc find_net {name} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        utl::error FLW 80 "No net $name."
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 82 "Net [$net getName] has no driver."
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARE CELLS
# A free spare gate has every input on a tie cell's net and no output connected.
set free_gates {}
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set tie_net [[$inst findITerm L] getNet]
    foreach iterm [$tie_net getITerms] {
        set spare [$iterm getInst]
        if {$spare eq $inst} continue
        set free 1
        foreach pin [$spare getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne $tie_net} { set free 0 }
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set free 0 }
        }
        if {$free && [$spare findITerm CLK] eq "NULL"} {
            lappend free_gates $spare
        }
    }
}
set free_gates [lsort -unique $free_gates]
utl::report "Free spare gates: [llength $free_gates]"

proc kind {inst} {
    return [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
}

proc take_spare {pool_name kind point} {
    upvar #0 $pool_name pool
    lassign $point x y
    set best ""
    foreach inst $pool {
        if {[kind $inst] ne $kind} continue
        lassign [centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 85 "No free spare $kind is left."
    }
    set pool [lsearch -all -inline -not -exact $pool $best]
    return $best
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Signals by label: a net, and the point that a gate reading it is placed near.
proc add_signal {label net} {
    set ::signal_net($label) $net
    set ::signal_point($label) [centre [[driver $net] getInst]]
}

# Each gate takes the free spare of its kind nearest to the mean of its near labels, its inputs unless given.
# Its output is a new net named after the label.
proc build_gates {gates} {
    foreach {label kind pins near} $gates {
        if {$near eq ""} {
            set near [lmap {pin source} $pins { set source }]
        }
        set point [mean_point [lmap source $near { set ::signal_point($source) }]]
        set inst [take_spare ::free_gates $kind $point]
        $inst setDoNotTouch 0
        foreach {pin source} $pins {
            lappend ::touched [[$inst findITerm $pin] getNet]
            [$inst findITerm $pin] connect $::signal_net($source)
            lappend ::touched $::signal_net($source)
        }
        set net [odb::dbNet_create $::block $label]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        $inst setDoNotTouch 1
        lappend ::touched $net
        set ::signal_net($label) $net
        set ::signal_point($label) [centre $inst]
        lappend ::rewired [list $label $kind [$inst getName] $pins]
    }
}

# TAPS
for {set bit 0} {$bit < 9} {incr bit} {
    add_signal sample_index_$bit [find_net "u_gram.sample_index\[$bit\]"]
}

# The enable also feeds its own register's hold logic in the sequencer, which must keep the ungated value.
# Only the pin that leads, through buffers, to the lane's first enable stage moves to the gated net.
proc lane_load {lane enable} {
    set register [$::block findInst "gen_lane\\\[$lane\\\].u_lane.enable_stage\\\[1\\\]_reg"]
    if {$register eq "NULL"} {
        return ""
    }
    set load [$register findITerm D]
    while {[$load getNet] ne $enable} {
        set inst [[driver [$load getNet]] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            utl::error FLW 88 "Lane $lane's enable reaches its first stage through [$inst getName], not a buffer."
        }
        set load [$inst findITerm A]
    }
    return $load
}

set lane_loads {}
while 1 {
    set lane [llength $lane_loads]
    set enable [$block findNet "u_gram.lane_accumulate_enable\\\[$lane\\\]"]
    if {$enable eq "NULL"} break
    set load [lane_load $lane $enable]
    if {$load eq ""} {
        utl::error FLW 89 "Lane $lane has an enable but no first enable stage."
    }
    add_signal lane_accumulate_enable_$lane $enable
    lappend lane_loads $load
}
if {[llength $lane_loads] == 0} {
    utl::error FLW 90 "No lane accumulate enable."
}

set touched {}
set rewired {}

global_route -start_incremental

# INDEX COMPARE
# sample_inside is high for sample_index 6 to 505. The head (below 6) and the tail (506 and up) are each an
# AND of two terms, so one AOI22 joins them.
build_gates {
    sample_bits_8_7_any         OR2x2   {A sample_index_8 B sample_index_7} {}
    sample_bits_6_5_any         OR2x2   {A sample_index_6 B sample_index_5} {}
    sample_bits_4_3_any         OR2x2   {A sample_index_4 B sample_index_3} {}
    sample_head_upper           NOR2x1  {A sample_bits_8_7_any B sample_bits_6_5_any} {}
    sample_head_lower           AOI22x1 {A1 sample_index_2 A2 sample_index_1
                                         B1 sample_bits_4_3_any B2 sample_bits_4_3_any} {}
    sample_bits_8_7_not_all     NAND2x1 {A sample_index_8 B sample_index_7} {}
    sample_bits_6_5_not_all     NAND2x1 {A sample_index_6 B sample_index_5} {}
    sample_bits_4_3_not_all     NAND2x1 {A sample_index_4 B sample_index_3} {}
    sample_bits_2_1_none        NOR2x1  {A sample_index_2 B sample_index_1} {}
    sample_tail_upper           NOR2x1  {A sample_bits_8_7_not_all B sample_bits_6_5_not_all} {}
    sample_tail_lower           OAI22x1 {A1 sample_bits_4_3_not_all A2 sample_bits_2_1_none
                                         B1 sample_bits_4_3_not_all B2 sample_bits_2_1_none} {}
    sample_inside               AOI22x1 {A1 sample_head_upper A2 sample_head_lower
                                         B1 sample_tail_upper B2 sample_tail_lower} {}
}

# LANE ENABLES
set lane 0
foreach load $lane_loads {
    build_gates [list accumulate_enable_$lane AND2x2 [list A lane_accumulate_enable_$lane B sample_inside] \
        [list lane_accumulate_enable_$lane]]
    $load connect $signal_net(accumulate_enable_$lane)
    lappend rewired [list accumulate_enable_$lane load [[$load getInst] getName]/[[$load getMTerm] getName] \
        "moved from lane_accumulate_enable_$lane"]
    incr lane
}

# ROUTING
# Only the touched nets lose their wires. The detailed router may still move a neighbour's wiring to clear a
# violation, so every net's wire is compared afterwards by the size of its encoding and its shape count.
proc wire_size {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    return "[$wire length] [$wire count]"
}

set touched [lsort -unique $touched]
foreach net [$block getNets] {
    set wire_before($net) [wire_size $net]
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::build/reports/eco_skip_congestion.rpt

detailed_route -output_drc $::build/reports/eco_skip_drc.rpt -droute_end_iter [setting ROUTE_END_ITERATION] -verbose 1
if {![design_is_routed]} {
    utl::error FLW 86 "Nets are left unrouted after the ECO."
}

write_stage eco_skip

# REPORT
set report [open $::build/reports/eco_skip.rpt w]
foreach entry $rewired {
    lassign $entry label kind name pins
    puts $report [format "%-28s %-8s %-22s %s" $label $kind $name $pins]
}
set moved 0
foreach net [$block getNets] {
    if {[info exists wire_before($net)] && [lsearch -exact $touched $net] < 0 && [wire_size $net] ne $wire_before($net)} {
        incr moved
    }
}
puts $report [format "%-18s %d" cells_rewired [llength $rewired]]
puts $report [format "%-18s %d" nets_rerouted [llength $touched]]
puts $report [format "%-18s %d" other_nets_moved $moved]
set drc_report $::build/reports/eco_skip_drc.rpt
if {[file exists $drc_report]} {
    puts $report [format "%-18s %d" route_violations [regexp -all -line {^violation type:} [read [open $drc_report]]]]
} else {
    puts $report [format "%-18s %s" route_violations "unknown, no $drc_report"]
}
puts $report [format "%-18s %.1f" minutes [expr {([clock seconds] - $start_time) / 60.0}]]
close $report
