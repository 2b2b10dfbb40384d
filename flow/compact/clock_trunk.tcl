# The compact derivative's trunk and taps: revision A's (flow/clock_trunk.tcl) with tap rows by region.
set clock_port [$::block findBTerm clk_core]
set clock_net [$clock_port getNet]
set trunk_buffer [setting CLOCK_TRUNK_BUFFER]
set root_buffer [setting CLOCK_ROOT_BUFFER]
set repeater_distance [setting CLOCK_REPEATER_DISTANCE]
set halo [setting MACRO_HALO]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_centre {box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [list [microns $x] [microns $y]]
}

proc gate_of {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[is_gate $inst] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} { utl::error FLW 21 "No clock gate matches $pattern." }
    return $found
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# The mean point of the loads of some nets, in um.
proc load_centre {nets} {
    set count 0
    set x 0.0
    set y 0.0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] ok px py
            if {!$ok} { lassign [[$iterm getInst] getLocation] px py }
            incr count
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
    }
    return [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
}

# SRAM OUTLINES
set macro_boxes {}
foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
                             [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}

# A point inside an SRAM or its halo moves out across the nearest side that lies within the core.
proc clear_of_macros {x y} {
    set core [$::block getCoreArea]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set exits {}
        if {$x0 - 0.5 > [microns [$core xMin]]} { lappend exits [list [expr {$x - $x0}] [expr {$x0 - 0.5}] $y] }
        if {$x1 + 0.5 < [microns [$core xMax]]} { lappend exits [list [expr {$x1 - $x}] [expr {$x1 + 0.5}] $y] }
        if {$y0 - 0.5 > [microns [$core yMin]]} { lappend exits [list [expr {$y - $y0}] $x [expr {$y0 - 0.5}]] }
        if {$y1 + 0.5 < [microns [$core yMax]]} { lappend exits [list [expr {$y1 - $y}] $x [expr {$y1 + 0.5}]] }
        lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
    }
    return [list $x $y]
}

proc add_buffer {name master x y input loads} {
    lassign [clear_of_macros $x $y] x y
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    # The net must not share the instance's name, which Verilog forbids and which makes a SPEF ambiguous.
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# Repeaters along an L from one point to another, horizontal first, no farther apart than the repeater
# distance. Returns the net that reaches the far end.
proc add_run {name from to input_inst loads} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {int(ceil($length / $::repeater_distance)) - 1}]
    set driver $input_inst
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / ($stages + 1.0)}]
        set run [expr {abs($x1 - $x0)}]
        if {$along <= $run} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]
        }
        set next [add_buffer ${name}_$stage $::trunk_buffer $x $y [[$driver findITerm Y] getNet] {}]
        set driver $next
    }
    set net [[$driver findITerm Y] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

# CLOCK GATES
# The divider and the register-bank gates behind it move to the mean point of their loads and take a stronger
# size, the bank gates first, since they are loads of the divider. Every other clk_core gate is copied at its
# registers later, one copy a leaf cluster. The divider is never copied, since clk_cfg is defined on its output.
set gate_cell [[ord::get_db] findMaster [setting CLOCK_GATE_CELL]]
set divider [lindex [gate_of u_cfg_clock_gate.u_cell] 0]
set cfg_net [[$divider findITerm GCLK] getNet]
set cfg_gates {}
foreach iterm [$cfg_net getITerms] {
    if {[$iterm isInputSignal] && [is_gate [$iterm getInst]]} { lappend cfg_gates [$iterm getInst] }
}
foreach inst [concat $cfg_gates [list $divider]] {
    lassign [load_centre [list [[$inst findITerm GCLK] getNet]]] x y
    lassign [clear_of_macros $x $y] x y
    $inst setLocation [um $x] [um $y]
    $inst swapMaster $gate_cell
}

# TAPS
# The core is cut into columns of one tap pitch and into rows at CLOCK_TAP_ROWS (um above the core's south
# edge): the store row with its channels, and the logic region north of it. Every clk_core register and SRAM
# clock pin, and every register behind a clk_core gate, joins the tap of its cell, which stands at the mean
# point of its sinks. Revision A's tree stage (flow/clock_trunk.tcl) cuts the rows at the tap pitch too and
# stays as released.
set core [$::block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set tap_pitch [setting CLOCK_TAP_PITCH]
set tap_rows [setting CLOCK_TAP_ROWS]
proc square_of {iterm} {
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} { lassign [[$iterm getInst] getLocation] px py }
    set column [expr {int(([microns $px] - $::core_x0) / $::tap_pitch)}]
    set row 0
    foreach boundary [lrange $::tap_rows 1 end] {
        if {[microns $py] - $::core_y0 >= $boundary} { incr row }
    }
    return "${column}_$row"
}

set leaf_loads [dict create]
set gated_loads [dict create]
set square_loads [dict create]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $divider} continue
    if {[is_gate $inst]} {
        $inst swapMaster $gate_cell
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set square [square_of $load]
            dict lappend gated_loads $square [list $inst $load]
            dict lappend square_loads $square $load
        }
        continue
    }
    set square [square_of $iterm]
    dict lappend leaf_loads $square $iterm
    dict lappend square_loads $square $iterm
}
set taps [dict create]
dict for {square loads} $square_loads {
    dict set taps $square [clear_of_macros {*}[item_centre [sink_items $loads]]]
}

# TRUNK
# A root buffer beside the pin drives the trunk east along the north edge and then south to the hub at the
# core centre, which is moved north of the store row when the centre falls on an SRAM.
lassign [box_centre $core] core_x core_y
lassign [box_centre [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]] pin_x pin_y
set root_point [list [expr {$pin_x + 2.0}] [expr {$pin_y - 4.0}]]
set hub_point [clear_of_macros $core_x $core_y]
set root [add_buffer clock_root $root_buffer {*}$root_point $clock_net {}]
set hub [add_buffer clock_hub [setting CLOCK_HUB_BUFFER] {*}$hub_point [[$root findITerm Y] getNet] {}]
add_run clock_trunk $root_point $hub_point $root [list [$hub findITerm A]]

# TAP BUFFERS
# The hub reaches the tap buffers through levels of branch buffers of equal depth.
set tap_outputs [dict create]
set match_pins {}
set tap_items {}
dict for {tap point} $taps {
    set loads [expr {[dict exists $leaf_loads $tap] ? [dict get $leaf_loads $tap] : {}}]
    set buffer [add_buffer clock_tap_$tap $trunk_buffer {*}$point [[$hub findITerm Y] getNet] $loads]
    dict set tap_outputs $tap [[$buffer findITerm Y] getNet]
    lappend match_pins [$buffer findITerm A]
    lappend tap_items [list {*}$point [$buffer findITerm A]]
}
set tap_fanout [setting CLOCK_TAP_FANOUT]
branch_levels clock_branch [[$hub findITerm Y] getNet] $tap_items \
    [expr {max(0, int(ceil(log([llength $tap_items]) / log($tap_fanout))) - 1)}] $trunk_buffer

# Every net from the root to the tap buffers, for the non-default rule.
set trunk_nets {}
foreach inst [$::block getInsts] {
    if {[regexp {^clock_(root|trunk|hub|branch)} [$inst getName]]} {
        lappend trunk_nets [[$inst findITerm Y] getNet]
    }
}

# DIVIDER
# The divider hangs on the hub's output, a stage ahead of the taps, because a clk_cfg register sees two more
# stages below it (the divider and its bank gate) than a clk_core register sees below a tap. On a branch
# buffer's output, the clk_cfg groups set every tap's matching target, 30 to 60 ps above the taps' own
# arrivals (cts of route-3). It stands beside the hub, so that the hub's net gains one pin and no wire.
lassign $hub_point x y
lassign [clear_of_macros [expr {$x + 2.0}] $y] x y
$divider setLocation [um $x] [um $y]
set iterm [$divider findITerm CLK]
$iterm disconnect
$iterm connect [[$hub findITerm Y] getNet]
lappend match_pins $iterm

# CLK_CFG
# The divider's own registers get a tap of their own, matched with the register-bank gates behind the divider.
set cfg_registers {}
foreach iterm [$cfg_net getITerms] {
    if {[$iterm isInputSignal] && ![is_gate [$iterm getInst]]} { lappend cfg_registers $iterm }
}
lassign [load_centre [list $cfg_net]] x y
set cfg_tap [add_buffer clock_tap_cfg $trunk_buffer $x $y $cfg_net $cfg_registers]
set cfg_match_pins {}
foreach iterm [$cfg_net getITerms] {
    if {[$iterm isInputSignal]} { lappend cfg_match_pins $iterm }
}

# REPORT
dict for {tap point} $taps {
    set direct [expr {[dict exists $leaf_loads $tap] ? [llength [dict get $leaf_loads $tap]] : 0}]
    set gated [expr {[dict exists $gated_loads $tap] ? [llength [dict get $gated_loads $tap]] : 0}]
    utl::report [format "Tap %-5s at (%.1f, %.1f): %4d registers, %4d behind gates" $tap {*}$point $direct $gated]
}
