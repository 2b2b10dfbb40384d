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

# QUERIES
# Net names in the database escape the brackets of a bus bit.
proc find_net {name} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        utl::error FLW 80 "No net $name."
    }
    return $net
}

proc find_register {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        utl::error FLW 81 "No register $name."
    }
    return $inst
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 82 "Net [$net getName] has no driver."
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

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARE CELLS
# A free spare gate has every input on a tie cell's net and no output connected. A free spare flop has its
# D on a tie cell's net; its clock, scan enable and scan path stay as they are.
set free_gates {}
set free_flops {}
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
        if {[$spare findITerm CLK] ne "NULL"} {
            if {[[$spare findITerm D] getNet] eq $tie_net} {
                lappend free_flops $spare
            }
        } elseif {$free} {
            lappend free_gates $spare
        }
    }
}
set free_gates [lsort -unique $free_gates]
utl::report "Free spares: [llength $free_gates] gates, [llength $free_flops] flops"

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
    overflow_next_n             AOI22x1 {A1 add_write_check A2 sign_overflow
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
global_route -end_incremental -congestion_report_file $::build/reports/eco_flag_congestion.rpt

detailed_route -output_drc $::build/reports/eco_flag_drc.rpt -droute_end_iter [setting ROUTE_END_ITERATION] -verbose 1
if {![design_is_routed]} {
    utl::error FLW 86 "Nets are left unrouted after the ECO."
}

write_stage eco_flag

# REPORT
set report [open $::build/reports/eco_flag.rpt w]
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
set drc_report $::build/reports/eco_flag_drc.rpt
if {[file exists $drc_report]} {
    puts $report [format "%-18s %d" route_violations [regexp -all -line {^violation type:} [read [open $drc_report]]]]
} else {
    puts $report [format "%-18s %s" route_violations "unknown, no $drc_report"]
}
puts $report [format "%-18s %.1f" minutes [expr {([clock seconds] - $start_time) / 60.0}]]
close $report
