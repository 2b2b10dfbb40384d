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

proc find_sram {role} {
    set pattern [dict get [setting SRAM_ROLES] $role]
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 20 "Expected one SRAM for $role, found [llength $found]."
    }
    return [lindex $found 0]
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

# A point inside an SRAM or its halo moves north past it, since every SRAM stands on the south edge.
proc clear_of_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set y [expr {$y1 + 1.0}] }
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

# TAPS
# Regions by query: the west band from the capture register files, the channels and the Gram channel from the
# facing SRAM edges, the filter and the lanes from the registers behind their clock gates.
set core [$::block getCoreArea]
lassign [box_centre $core] core_x core_y
set store_top [microns [[[find_sram bank0_lo] getBBox] yMax]]

set west_edge 0
foreach role {ref_ram0 ref_ram1 ref_ram2 ref_ram3 obs_ram0 obs_ram1} {
    set west_edge [expr {max($west_edge, [microns [[[find_sram $role] getBBox] xMax]])}]
}
set taps [dict create]
dict set taps west [list [expr {([microns [$core xMin]] + $west_edge) / 2}] $core_y]
foreach {tap left right} {channel0 bank0_lo bank0_hi channel1 bank1_lo bank1_hi gram bank1_hi gram_ram} {
    set x0 [microns [[[find_sram $left] getBBox] xMax]]
    set x1 [microns [[[find_sram $right] getBBox] xMin]]
    dict set taps $tap [list [expr {($x0 + $x1) / 2}] [expr {($store_top + [microns [$core yMin]]) / 2}]]
}
set filter_gates [gate_of *u_halfband.u_clock_gate.u_cell]
set lane_gates [gate_of *u_lane.u_clock_gate.u_cell]
dict set taps filter [load_centre [lmap gate $filter_gates {[$gate findITerm GCLK] getNet}]]
dict set taps lanes [load_centre [lmap gate $lane_gates {[$gate findITerm GCLK] getNet}]]

# CLOCK GATES
# Each clk_core gate moves to the mean point of its registers, so that its own tree starts where its loads
# are, and takes a stronger size, since an ICGx1 spends 50 to 60 ps driving the root of a large tree. The
# legalizer settles the moves later.
set gate_cell [[ord::get_db] findMaster [setting CLOCK_GATE_CELL]]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![is_gate $inst] || ![$iterm isInputSignal]} continue
    lassign [load_centre [list [[$inst findITerm GCLK] getNet]]] x y
    lassign [clear_of_macros $x $y] x y
    $inst setLocation [um $x] [um $y]
    $inst swapMaster $gate_cell
}

# SINKS BY TAP
# Every clk_core register joins its nearest tap. The clock gates are kept aside.
set leaf_loads [dict create]
set gates {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_gate [$iterm getInst]]} {
        lappend gates $iterm
        continue
    }
    lassign [$iterm getAvgXY] ok px py
    set px [microns $px]
    set py [microns $py]
    set nearest ""
    set distance 1e9
    dict for {tap point} $taps {
        lassign $point tx ty
        set d [expr {abs($tx - $px) + abs($ty - $py)}]
        if {$d < $distance} {
            set distance $d
            set nearest $tap
        }
    }
    dict lappend leaf_loads $nearest $iterm
}

# TRUNK
# A root buffer beside the pin drives the trunk east along the north edge and then south to the hub at the
# core centre, which is moved north of the store row when the centre falls on an SRAM.
lassign [box_centre [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]] pin_x pin_y
set root_point [list [expr {$pin_x + 2.0}] [expr {$pin_y - 4.0}]]
set hub_point [clear_of_macros $core_x $core_y]
set root [add_buffer clock_root $root_buffer {*}$root_point $clock_net {}]
set hub [add_buffer clock_hub [setting CLOCK_HUB_BUFFER] {*}$hub_point [[$root findITerm Y] getNet] {}]
add_run clock_trunk $root_point $hub_point $root [list [$hub findITerm A]]

# BRANCHES
# One run from the hub to the tap buffer of each region.
set tap_nets {}
set match_pins {}
dict for {tap point} $taps {
    lassign $point x y
    if {![dict exists $leaf_loads $tap]} { utl::error FLW 22 "Tap $tap has no registers." }
    set hub_net [[$hub findITerm Y] getNet]
    set leaf [add_buffer clock_tap_$tap $trunk_buffer $x $y $hub_net [dict get $leaf_loads $tap]]
    lappend tap_nets [[$leaf findITerm Y] getNet]
    lappend match_pins [$leaf findITerm A]
    add_run clock_branch_${tap}_run $hub_point $point $hub [list [$leaf findITerm A]]
}

# Every net from the root to the tap buffers, for the non-default rule.
set trunk_nets {}
set trunk_buffers {}
foreach inst [$::block getInsts] {
    if {[regexp {^clock_(root|trunk|hub|branch)} [$inst getName]]} {
        lappend trunk_buffers $inst
        lappend trunk_nets [[$inst findITerm Y] getNet]
    }
}

# GATES
# A clock gate hangs on the output of the nearest trunk or branch buffer rather than at a tap. Its own delay
# and tree then count from a point ahead of the taps, and the gate is matched to them later. The divider
# gains most, since its registers sit behind a second gate.
foreach iterm $gates {
    lassign [[$iterm getInst] getLocation] px py
    set nearest ""
    set distance 1e18
    foreach inst $trunk_buffers {
        lassign [$inst getLocation] x y
        set d [expr {abs($x - $px) + abs($y - $py)}]
        if {$d < $distance} {
            set distance $d
            set nearest $inst
        }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    lappend match_pins $iterm
    utl::report [format "Gate %s on %s, %.1f um away" [[$iterm getInst] getName] [$nearest getName] \
        [microns $distance]]
}

# CLK_CFG
# The divider's registers get a tap of their own, and the register-bank gates behind the divider stay on
# clk_cfg, so that the two can be matched like the gates of a region.
set divider [lindex [gate_of u_cfg_clock_gate.u_cell] 0]
set cfg_net [[$divider findITerm GCLK] getNet]
set cfg_registers {}
foreach iterm [$cfg_net getITerms] {
    if {[$iterm isInputSignal] && ![is_gate [$iterm getInst]]} { lappend cfg_registers $iterm }
}
lassign [load_centre [list $cfg_net]] x y
set cfg_tap [add_buffer clock_tap_cfg $trunk_buffer $x $y $cfg_net $cfg_registers]
lappend tap_nets [[$cfg_tap findITerm Y] getNet]
set cfg_match_pins {}
foreach iterm [$cfg_net getITerms] {
    if {[$iterm isInputSignal]} { lappend cfg_match_pins $iterm }
}

# REPORT
foreach tap [dict keys $taps] {
    lassign [dict get $taps $tap] x y
    utl::report [format "Tap %-9s at (%.1f, %.1f): %4d registers" $tap $x $y \
        [llength [dict get $leaf_loads $tap]]]
}
