# SCAN ORDER BY CLOCK LEAF
# Sourced by the compact derivative's tree stage (flow/compact/clock.tcl) once the leaf trees are built and
# before its timing repair, so that the repair sees the final chains. The procedures and the order are those
# of the 1.2 GHz grade's restitch (flow/restitch.tcl), which runs after its tree stage's hold repair and stays
# as released; here they run ahead of it, so there are no hold buffers to remove yet.
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_port_buffer {inst} {
    return [regexp {^scan_(in|out)_[0-9]+_buffer$} [$inst getName]]
}

# The one SI pin, lockup latch D pin or scan_out buffer that a net reaches through buffers.
proc scan_sink {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])
                    || [regexp {^scan_out_[0-9]+_buffer$} [$inst getName]]} {
                lappend sinks $iterm
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [driver_net $inst]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    if {[llength $sinks] != 1} {
        utl::error FLW 100 "Scan net [plain_name $net] reaches [llength $sinks] scan loads."
    }
    return [lindex $sinks 0]
}

proc driver_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# The flop whose output reaches this data net through buffers and inverters, if any.
proc data_source {net} {
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match SDFH* $master]} {
            return $inst
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Visiting order of points from start, nearest neighbour then 2-opt. With an end point given the path is
# measured to it too, so that it finishes near the next segment or port.
proc short_path {start end points} {
    set left {}
    for {set k 0} {$k < [llength $points]} {incr k} { lappend left $k }
    set order {}
    set here $start
    while {[llength $left] > 0} {
        set best 0
        for {set k 1} {$k < [llength $left]} {incr k} {
            if {[distance $here [lindex $points [lindex $left $k]]] < [distance $here [lindex $points [lindex $left $best]]]} {
                set best $k
            }
        }
        lappend order [lindex $left $best]
        set here [lindex $points [lindex $left $best]]
        set left [lreplace $left $best $best]
    }
    set count [llength $order]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 1} {incr i} {
            set before [expr {$i == 0 ? $start : [lindex $points [lindex $order $i-1]]}]
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set first [lindex $points [lindex $order $i]]
                set last [lindex $points [lindex $order $j]]
                if {$j == $count - 1} {
                    if {$end eq ""} {
                        set change [expr {[distance $before $last] - [distance $before $first]}]
                    } else {
                        set change [expr {[distance $before $last] + [distance $first $end] \
                            - [distance $before $first] - [distance $last $end]}]
                    }
                } else {
                    set after [lindex $points [lindex $order $j+1]]
                    set change [expr {[distance $before $last] + [distance $first $after] \
                        - [distance $before $first] - [distance $last $after]}]
                }
                if {$change < 0} {
                    set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
                    set improved 1
                }
            }
        }
    }
    return $order
}

# A net with no load left loses its buffers, back to the first cell that still drives something else. Flops,
# latches and the scan port buffers stay.
proc remove_dead {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set source [driver $net]
    if {$source eq ""} return
    set inst [$source getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [is_port_buffer $inst]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::removed
    if {$input ne "NULL"} {
        remove_dead [$input getName]
    }
}

proc same_leaf_hops {segments} {
    set count 0
    foreach flops $segments {
        for {set k 1} {$k < [llength $flops]} {incr k} {
            if {[[[lindex $flops $k-1] findITerm CLK] getNet] eq [[[lindex $flops $k] findITerm CLK] getNet]} {
                incr count
            }
        }
    }
    return $count
}

# TRACE
# Each chain is a list of segments, the clk_core flops and then, behind the lockup latch, the clk_smp flops.
set chain_count [setting SCAN_CHAINS]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findInst scan_in_${index}_buffer]
    set net [[$scan_in findITerm Y] getNet]
    set segments {}
    set flops {}
    set latch ""
    set seen {}
    while {1} {
        set sink [scan_sink $net]
        set inst [$sink getInst]
        if {[is_port_buffer $inst]} break
        if {[string match DLL* [[$inst getMaster] getName]]} {
            lappend segments $flops
            set flops {}
            set latch $inst
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {[dict exists $seen $inst]} {
            utl::error FLW 101 "Chain $index loops at [plain_name $inst]."
        }
        dict set seen $inst 1
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    lappend segments $flops
    lappend chains [dict create scan_in $scan_in scan_out $inst latch $latch segments $segments]
}

# SYNCHRONIZERS
# A first stage, a synchronizer flop fed by no other synchronizer flop, moves with the flop that follows it,
# which must be the flop that it feeds.
proc units_of {flops} {
    set units {}
    set pattern [setting SYNC_PATTERN]
    for {set k 0} {$k < [llength $flops]} {incr k} {
        set flop [lindex $flops $k]
        set source [data_source [[$flop findITerm D] getNet]]
        if {[string match $pattern [plain_name $flop]]
                && !($source ne "" && [string match $pattern [plain_name $source]])} {
            set next [lindex $flops $k+1]
            if {$next eq "" || [data_source [[$next findITerm D] getNet]] ne $flop} {
                utl::error FLW 102 "Synchronizer first stage [plain_name $flop] is not ahead of its second stage."
            }
            lappend units [list $flop $next]
            incr k
        } else {
            lappend units [list $flop]
        }
    }
    return $units
}

# ORDER
# Within a segment the flops are grouped by leaf net, so that consecutive flops share a leaf driver and a hop
# sees no skew between leaves.
set same_before 0
set same_after 0
set hops 0
set reordered 0
set removed 0
set latches_moved 0
foreach chain $chains {
    set segments [dict get $chain segments]
    set latch [dict get $chain latch]
    set entry [centre [dict get $chain scan_in]]
    set new_segments {}
    incr same_before [same_leaf_hops $segments]
    for {set part 0} {$part < [llength $segments]} {incr part} {
        set flops [lindex $segments $part]
        set last_part [expr {$part == [llength $segments] - 1}]
        # The clk_core segment ends towards the clk_smp flops, to keep the lockup latch's output wire short.
        if {$last_part} {
            set end [centre [dict get $chain scan_out]]
        } else {
            set end [mean_centre [lindex $segments $part+1]]
        }
        set groups {}
        foreach unit [units_of $flops] {
            dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
        }
        set centres [lmap units [dict values $groups] {mean_centre [lmap unit $units {lindex $unit 0}]}]
        set members [dict values $groups]

        # Scan_in is timed against clk_core, so the first segment opens on the nearest clk_core leaf and never
        # on a clk_cfg one.
        set first ""
        if {$part == 0} {
            for {set k 0} {$k < [llength $members]} {incr k} {
                set flop [lindex $members $k 0 0]
                set clocks [lmap clock [get_property [get_pins [$flop getName]/CLK] clocks] {get_name $clock}]
                if {$clocks eq "clk_core" && ($first eq ""
                        || [distance $entry [lindex $centres $k]] < [distance $entry [lindex $centres $first]])} {
                    set first $k
                }
            }
        }
        if {$first eq ""} {
            set group_order [short_path $entry $end $centres]
        } else {
            set rest [lsearch -all -not -exact [lsearch -all $members *] $first]
            set group_order [list $first]
            foreach position [short_path [lindex $centres $first] $end [lmap k $rest {lindex $centres $k}]] {
                lappend group_order [lindex $rest $position]
            }
        }
        set order {}
        set here $entry
        for {set k 0} {$k < [llength $group_order]} {incr k} {
            set units [lindex $members [lindex $group_order $k]]
            set next [expr {$k < [llength $group_order] - 1 ? [lindex $centres [lindex $group_order $k+1]] : $end}]
            set points [lmap unit $units {centre [lindex $unit 0]}]
            foreach position [short_path $here $next $points] {
                lappend order {*}[lindex $units $position]
            }
            set here [centre [lindex $order end]]
        }
        lappend new_segments $order
        set entry $here
        incr hops [expr {[llength $flops] - 1}]
        set old_pairs {}
        for {set k 1} {$k < [llength $flops]} {incr k} {
            dict set old_pairs [lindex $flops $k-1],[lindex $flops $k] 1
        }
        for {set k 1} {$k < [llength $order]} {incr k} {
            if {![dict exists $old_pairs [lindex $order $k-1],[lindex $order $k]]} { incr reordered }
        }
        if {$order eq $flops} continue

        # REWIRE
        # Buffers on the old scan nets go only once every SI has its new net, so that the scan_in buffer
        # and any buffer that still drives a functional load keep a load throughout.
        if {$part == 0} {
            set source_net [[[dict get $chain scan_in] findITerm Y] getNet]
        } else {
            set source_net [[$latch findITerm Q] getNet]
        }
        set target [expr {$last_part ? [[dict get $chain scan_out] findITerm A] : [$latch findITerm D]}]
        set old_nets {}
        foreach flop $order {
            set si [$flop findITerm SI]
            lappend old_nets [[$si getNet] getName]
            $si disconnect
        }
        lappend old_nets [[$target getNet] getName]
        $target disconnect
        set previous $source_net
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        $target connect $previous
        if {!$last_part} {
            # The lockup latch follows the new last clk_core flop onto its leaf and beside it.
            set last [lindex $order end]
            set clock [$latch findITerm CLK]
            $clock disconnect
            $clock connect [[$last findITerm CLK] getNet]
            $latch setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
            $latch setPlacementStatus PLACED
            incr latches_moved
        }
        foreach name [lsort -unique $old_nets] {
            remove_dead $name
        }
    }
    incr same_after [same_leaf_hops $new_segments]
}
utl::report "Scan hops reordered: $reordered of $hops"
utl::report "Scan hops on one leaf net: $same_before before, $same_after after"
utl::report "Scan buffers removed: $removed, lockup latches moved: $latches_moved"

