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

source [file join [file dirname [info script]] eco_common.tcl]

find_free_spares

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
route_touched eco_skip
write_routed eco_skip
write_report eco_skip
publish_routed eco_skip
