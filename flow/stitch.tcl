source [file join [file dirname [info script]] setup.tcl]
open_stage spares

set db [ord::get_db]
set chain_count [setting SCAN_CHAINS]
set latch_master [$db findMaster [setting LOCKUP_LATCH]_ASAP7_75t_$vt_primary]

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return ""
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_root {net} {
    while {1} {
        set source [driver $net]
        if {$source eq ""} {
            utl::error FLW 40 "Clock net [plain_name $net] has no driver."
        }
        if {[string match *dbBTerm* $source]} {
            return [$source getName]
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            utl::error FLW 41 "Clock net [plain_name $net] is driven by [plain_name $inst] ($master)."
        }
    }
}

# The flop whose output reaches this data net through buffers and inverters, if any.
proc data_source {net} {
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq "" || [string match *dbBTerm* $source]} {
            return ""
        }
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

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        dict set domain $inst [clock_root [[$inst findITerm CLK] getNet]]
    }
}

# SYNCHRONIZERS
# A first stage is a synchronizer flop fed by no other synchronizer flop. It stays in its chain just ahead
# of the flop that it feeds, whatever that flop is named, so that no chain ends on a first stage and a first
# stage feeds nothing but its own second stage.
set fed_by {}
foreach inst $flops {
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source ne ""} {
        dict lappend fed_by $source $inst
    }
}
set later {}
set next_stage {}
foreach inst $flops {
    if {![string match [setting SYNC_PATTERN] [plain_name $inst]]} continue
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source ne "" && [string match [setting SYNC_PATTERN] [plain_name $source]]} continue
    set loads [expr {[dict exists $fed_by $inst] ? [dict get $fed_by $inst] : {}}]
    if {[llength $loads] != 1} {
        utl::error FLW 43 "Synchronizer stage [plain_name $inst] feeds [llength $loads] flops."
    }
    dict set next_stage $inst [lindex $loads 0]
    dict set later [lindex $loads 0] 1
}
set units {}
foreach inst $flops {
    if {[dict exists $later $inst]} continue
    set unit [list $inst]
    if {[dict exists $next_stage $inst]} {
        lappend unit [dict get $next_stage $inst]
    }
    lappend units [concat [centre $inst] [list $unit]]
}

# CHAINS
# Chains are bands of equal flop count from south to north. Each runs east along the south half of its
# band and back west along the north half, so that it starts and ends by the scan pins on the west edge.
# Flops of one clock stay together, to need at most one lockup latch a chain. The clk_core flops come first,
# because scan_in is timed against clk_core in both modes and a clk_smp flop first would make each scan
# input a crossing that carries the clk_core tree's latency.
set units [lsort -integer -index 1 [lsort -integer -index 0 $units]]
set total [llength $flops]
set chains {}
set chain {}
set count 0
foreach unit $units {
    lappend chain $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= ([llength $chains] + 1) * $total / double($chain_count) - 0.5 || $unit eq [lindex $units end]} {
        lappend chains $chain
        set chain {}
    }
}
if {[llength $chains] != $chain_count} {
    utl::error FLW 42 "Cut [llength $chains] chains, not $chain_count."
}

proc chain_order {chain} {
    set clocks {}
    foreach unit $chain {
        dict lappend clocks [dict get $::domain [lindex $unit 2 0]] $unit
    }
    set groups {}
    dict for {clock members} $clocks {
        set x 0
        foreach unit $members {
            incr x [lindex $unit 0]
        }
        set rank [expr {$clock eq "clk_core" ? 0 : 1}]
        lappend groups [list $rank [expr {$x / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -integer -index 0 [lsort -integer -index 1 $groups]] {
        set members [lsort -integer -index 1 [lindex $group 2]]
        set half [expr {[llength $members] / 2}]
        set south [lsort -integer -increasing -index 0 [lrange $members 0 [expr {$half - 1}]]]
        set north [lsort -integer -decreasing -index 0 [lrange $members $half end]]
        foreach unit [concat $south $north] {
            lappend order {*}[lindex $unit 2]
        }
    }
    return $order
}

# A net with no load left loses its buffers and tie cells, back to the first cell that still drives
# something else.
proc remove_dead {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend inputs [$pin getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead $input
    }
}

# STITCH
set latches 0
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set order [chain_order [lindex $chains $index]]
    lappend lengths [llength $order]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    set previous_clock ""
    set previous_flop ""
    set position 0
    foreach flop $order {
        incr position
        if {$previous_clock ne "" && [dict get $domain $flop] ne [dict get $domain $previous_flop]} {
            # Lockup latch, open while the launching clock is low, so the capturing flop sees the data
            # half a cycle late.
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
            set output [odb::dbNet_create $block scan_lockup_${index}_q]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect $previous_clock
            [$latch findITerm Q] connect $output
            $latch setLocation [[$previous_flop getBBox] xMin] [[$previous_flop getBBox] yMin]
            $latch setPlacementStatus PLACED
            set previous $output
            incr latches
        }
        [$flop findITerm SI] connect $previous
        set output [[$flop findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block scan_${index}_$position]
            [$flop findITerm QN] connect $output
        }
        set previous $output
        set previous_clock [[$flop findITerm CLK] getNet]
        set previous_flop $flop
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dead $old
}

# SCAN PORT BUFFERS
# The chains were joined to the ports after the port buffers were placed, so each scan port gets its own
# buffer at the pin, between the port and the chain's first or last cell.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_$vt_primary]
set buffers 0
foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
    set net [$bterm getNet]
    regsub -all {[][]} $name _ base
    set base [string trimright $base _]
    set buffer [odb::dbInst_create $block $port_buffer ${base}_buffer]
    set inner [odb::dbNet_create $block ${base}_buffered]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffers
}
utl::report "Scan port buffers: $buffers"
global_connect

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
utl::report "Scan chains: $lengths flops, $latches lockup latches"
utl::report [format "Longest %d, shortest %d, spread %.2f%%" $longest $shortest \
    [expr {100.0 * ($longest - $shortest) / $longest}]]

write_stage stitch
