source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set start_time [clock seconds]
open_stage final
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

source [file join [file dirname [info script]] eco_common.tcl]

# REGISTERS AND PORTS
proc find_register {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        utl::error FLW 81 "No register $name."
    }
    return $inst
}

# A port's register, through the port and hold buffers that the flow put beside it.
proc output_register {port} {
    set net [[$::block findBTerm $port] getNet]
    while 1 {
        set inst [[driver $net] getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return $inst
        }
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
            utl::error FLW 87 "Port $port is driven through [$inst getName], not a buffer or inverter."
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc input_register {port} {
    set net [[$::block findBTerm $port] getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            utl::error FLW 83 "Port $port fans out before its register."
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            if {[[$load getMTerm] getName] ne "D"} {
                utl::error FLW 84 "Port $port reaches [$inst getName] on a pin other than D."
            }
            return $inst
        }
        set net [[$inst findITerm Y] getNet]
    }
}

# The copy of a net, itself or behind buffers, whose driver lies nearest to a point.
proc nearest_copy {net point} {
    lassign $point x y
    set best $net
    set best_distance ""
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue copy]
        lassign [centre [[driver $copy] getInst]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
        foreach iterm [$copy getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $best
}

find_free_spares

# TAPS
foreach label {old_sign_real old_sign_imag addend_sign_real addend_sign_imag sum_sign_real sum_sign_imag} {
    add_signal $label [find_net u_gram.$label]
}
add_signal status_write_strobe [find_net u_regs.status_write_strobe]
add_signal status_read_select [find_net u_regs.status_read_select]

# Global placement removes the synthesis buffers behind add_add_write_check and core_rst_n, and their names
# go with them. Both are taken from their registers' inverted outputs instead.
add_signal add_valid_5_n [[[find_register {u_gram.add_valid[5]_reg}] findITerm QN] getNet]
add_signal add_access_5_n [[[find_register {u_gram.add_access[5]_reg}] findITerm QN] getNet]
add_signal add_valid_6_n [[[find_register {u_gram.add_valid[6]_reg}] findITerm QN] getNet]
add_signal executing_n [[[find_register u_regs.executing_reg] findITerm QN] getNet]
add_signal write_data_7_n [[[input_register {s_axi_wdata[7]}] findITerm QN] getNet]

set read_register [output_register {s_axi_rdata[7]}]
add_signal read_data_7_next [[$read_register findITerm D] getNet]
add_signal cfg_reset [nearest_copy [[[find_register cfg_rst_n_reg] findITerm QN] getNet] [centre $read_register]]

set touched {}
set rewired {}

global_route -start_incremental

# FLAG REGISTER
# The spare flop nearest to the sign taps holds the flag. Its QN stays on its scan chain.
set flag [take_spare free_flops SDFHx1 [mean_point [lmap label {old_sign_real sum_sign_real old_sign_imag \
    sum_sign_imag} { set signal_point($label) }]]]
add_signal overflow_n [[$flag findITerm QN] getNet]
lappend touched [[$flag findITerm QN] getNet]
add_signal core_reset [nearest_copy [[[find_register core_rst_n_reg] findITerm QN] getNet] [centre $flag]]

# SET, CLEAR AND HOLD
# overflow_next = core_rst_n & (add_add_write_check & sign overflow | overflow & !clear), where the clear is
# held off in the cycle after add_valid[6].
# add_access[5] sits about 160 um west of the flag, so the write check's NOR2x1 lands midway, and alone on
# the wire to the flag it broke the 320 ps slew limit at SS (358 ps). An INVx2 beside it drives that wire,
# and an INVx1 at the flag restores the polarity.
build_gates {
    real_sum_sign_kept          XNOR2x1 {A old_sign_real B sum_sign_real} {}
    real_addend_sign_differs    XOR2x1  {A old_sign_real B addend_sign_real} {}
    imag_sum_sign_kept          XNOR2x1 {A old_sign_imag B sum_sign_imag} {}
    imag_addend_sign_differs    XOR2x1  {A old_sign_imag B addend_sign_imag} {}
    sign_overflow               OAI22x1 {A1 real_sum_sign_kept A2 real_addend_sign_differs
                                         B1 imag_sum_sign_kept B2 imag_addend_sign_differs} {}
    add_write_check             NOR2x1  {A add_valid_5_n B add_access_5_n} {}
    overflow_clear_window_n     NAND2x1 {A status_write_strobe B add_valid_6_n} {status_write_strobe}
    overflow_clear_n            OR2x2   {A write_data_7_n B overflow_clear_window_n} {status_write_strobe}
    overflow                    INVx1   {A overflow_n} {overflow_n}
    add_write_check_n           INVx2   {A add_write_check} {add_write_check}
    add_write_check_at_flag     INVx1   {A add_write_check_n} {overflow_n}
    overflow_next_n             AOI22x1 {A1 add_write_check_at_flag A2 sign_overflow
                                         B1 overflow B2 overflow_clear_n} {overflow_n}
    overflow_next               NOR2x1  {A core_reset B overflow_next_n} {overflow_n}
}

lappend touched [[$flag findITerm D] getNet]
[$flag findITerm D] connect $signal_net(overflow_next)
lappend rewired [list overflow_reg SDFHx1 [$flag getName] {D overflow_next}]

# STATUS READ
# Bit 7 of the read data register takes the flag in a read of STATUS. cfg_rst_n is in the term because that
# register's own reset wins over a read still executing in the first cycle of a cfg reset.
build_gates {
    status_read_executing       NOR2x1  {A executing_n B cfg_reset} {read_data_7_next}
    status_read_now_n           NAND2x1 {A status_read_executing B status_read_select} {}
    status_read_overflow        NOR2x1  {A status_read_now_n B overflow_n} {status_read_now_n}
    read_data_7_with_overflow   OR2x2   {A read_data_7_next B status_read_overflow} {read_data_7_next}
}

[$read_register findITerm D] connect $signal_net(read_data_7_with_overflow)
lappend rewired [list s_axi_rdata_reg SDFHx1 [$read_register getName] {D read_data_7_with_overflow}]

# ROUTING
route_touched eco_flag
write_routed eco_flag
write_report eco_flag
publish_routed eco_flag
