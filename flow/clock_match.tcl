set match_buffer [setting CLOCK_MATCH_BUFFER]
set match_step [setting CLOCK_MATCH_STEP]
set match_first_step [setting CLOCK_MATCH_FIRST_STEP]

proc sta_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} { utl::error FLW 30 "No timing pin for [[$iterm getInst] getName]." }
    return $pin
}

# Pins below a pin of the tree, through buffers and clock gates. The tree builder's dummy loads are among
# them and are dropped by the caller.
proc sinks_below {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![is_gate $inst]} { return [list $iterm] }
    set output [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]
    if {$output eq "NULL"} { return {} }
    set found {}
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} { lappend found {*}[sinks_below $load] }
    }
    return $found
}

# {name {earliest latest}} for every group: a tap buffer or a clock gate.
proc group_arrivals {groups} {
    set found {}
    foreach {name iterm} $groups {
        set earliest 1e9
        set latest -1e9
        foreach sink [sinks_below $iterm] {
            set pin [sta_pin $sink]
            if {![get_property $pin is_register_clock]} continue
            set arrival [get_property $pin arrival_max_rise]
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
        }
        if {$latest < 0} continue
        dict set found $name [list $earliest $latest]
    }
    return $found
}

proc report_groups {title arrivals} {
    utl::report $title
    dict for {name range} $arrivals {
        lassign $range earliest latest
        utl::report [format "  %-60s %7.1f %7.1f" $name $earliest $latest]
    }
}

# Delay buffers go in front of every group whose middle is earlier than the latest group's middle in the first
# round, so that the spread left is the widest group's own. The first buffer in front of a pin costs more than
# the later ones, because it drives the pin's own load. A few rounds take up the loading of the nets above.
set added 0
proc match_groups {title pins} {
    set groups {}
    foreach iterm $pins { lappend groups [[$iterm getInst] getName] $iterm }
    set target ""
    for {set round 1} {$round <= 4} {incr round} {
        estimate_clock_parasitics
        set arrivals [group_arrivals $groups]
        report_groups "$title, round $round (ps)" $arrivals
        if {$target eq ""} {
            set target -1e9
            dict for {name range} $arrivals {
                set target [expr {max($target, ([lindex $range 0] + [lindex $range 1]) / 2.0)}]
            }
        }
        set inserted 0
        dict for {name range} $arrivals {
            set deficit [expr {$target - ([lindex $range 0] + [lindex $range 1]) / 2.0}]
            set iterm [dict get $groups $name]
            set matched [string match clock_match* [[[$iterm getNet] getFirstOutput] getInst]]
            if {$matched} {
                set count [expr {int(floor($deficit / $::match_step + 0.3))}]
            } elseif {$deficit > 0.7 * $::match_first_step} {
                set count [expr {1 + int(floor(($deficit - $::match_first_step) / $::match_step + 0.3))}]
            } else {
                set count 0
            }
            lassign [[$iterm getInst] getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                incr ::added
                add_buffer clock_match_$::added $::match_buffer [microns $x] [microns $y] [$iterm getNet] \
                    [list $iterm]
                incr inserted
            }
        }
        if {!$inserted} break
    }
}

# MATCHING
# The register-bank gates behind the divider first, so that clk_cfg enters the tap matching as one group.
match_groups "clk_cfg groups" $cfg_match_pins
match_groups "Tap groups" $match_pins
utl::report "Clock matching added $added delay buffers"
