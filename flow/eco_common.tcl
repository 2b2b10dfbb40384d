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

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# SPARE CELLS
# A free spare gate has every input on a tie cell's net and no output connected. A free spare flop has its
# D on a tie cell's net; its clock, scan enable and scan path stay as they are.
proc find_free_spares {} {
    set ::free_gates {}
    set ::free_flops {}
    foreach inst [$::block getInsts] {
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
                    lappend ::free_flops $spare
                }
            } elseif {$free} {
                lappend ::free_gates $spare
            }
        }
    }
    set ::free_gates [lsort -unique $::free_gates]
    utl::report "Free spares: [llength $::free_gates] gates, [llength $::free_flops] flops"
}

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

# GATES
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

proc route_touched {name} {
    set ::access_retries {}
    set ::touched [lsort -unique $::touched]
    foreach net [$::block getNets] {
        set ::wire_before($net) [wire_size $net]
    }
    foreach net $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $::build/reports/${name}_congestion.rpt

    # The router can stop with DRT-1231 on a pin of an untouched net that it wants to reroute near the change,
    # since it has no access analysis for that pin. The nets of the pins that it names lose their wires too,
    # and the route runs again.
    for {set round 1} {1} {incr round} {
        set failed [catch {tee -variable route_log [list detailed_route -output_drc $::build/reports/${name}_drc.rpt \
            -droute_end_iter [setting ROUTE_END_ITERATION] -verbose 1]} error]
        if {!$failed} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {$error ne "DRT-1231" || [llength $pins] == 0 || $round == 3} {
            error $error
        }
        global_route -start_incremental
        foreach {line pin} $pins {
            set inst [$::block findInst [file dirname $pin]]
            if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} {
                utl::error FLW 91 "The router names pin $pin, which the database does not have."
            }
            set net [[$inst findITerm [file tail $pin]] getNet]
            utl::report "Route again with the wires of [$net getName] removed, for pin $pin"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend ::touched $net
            lappend ::access_retries $pin
        }
        global_route -end_incremental -congestion_report_file $::build/reports/${name}_congestion.rpt
    }
    if {![design_is_routed]} {
        utl::error FLW 86 "Nets are left unrouted after the ECO."
    }
    set ::antenna_nets [check_antennas -report_file $::build/reports/${name}_antennas.rpt]
}

# DATABASE
# The routed database is written under a name that make does not own, and takes the stage's name only after the
# report, which extracts on the written database and so must follow it. An error in the report then leaves the
# routed database in place (build/norris_dpda/eco_flag.routed.odb, say) instead of make deleting it as a stage
# that failed (.DELETE_ON_ERROR), and the stage is redone from its start on the next call.
proc write_routed {name} {
    write_db $::build/$name.routed.odb
}

proc publish_routed {name} {
    file rename -force $::build/$name.routed.odb $::build/$name.odb
}

# REPORT
proc write_report {name} {
    set report [open $::build/reports/$name.rpt w]
    foreach entry $::rewired {
        lassign $entry label kind inst pins
        puts $report [format "%-28s %-8s %-22s %s" $label $kind $inst $pins]
    }
    set moved 0
    foreach net [$::block getNets] {
        if {[info exists ::wire_before($net)] && [lsearch -exact $::touched $net] < 0
            && [wire_size $net] ne $::wire_before($net)} {
            incr moved
        }
    }
    puts $report [format "%-18s %d" cells_rewired [llength $::rewired]]
    puts $report [format "%-18s %d" nets_rerouted [llength $::touched]]
    puts $report [format "%-18s %d" other_nets_moved $moved]
    set drc_report $::build/reports/${name}_drc.rpt
    if {[file exists $drc_report]} {
        puts $report [format "%-18s %d" route_violations [regexp -all -line {^violation type:} [read [open $drc_report]]]]
    } else {
        puts $report [format "%-18s %s" route_violations "unknown, no $drc_report"]
    }
    puts $report [format "%-18s %s" access_retries [llength $::access_retries]]
    puts $report [format "%-18s %s" antenna_nets $::antenna_nets]

    # TIMING
    # Extraction drops the router's patches, so it runs on the written database. Both corners share this
    # session with the flow's constraints, so clk_cfg hold at the fast corner reads pessimistic.
    set_cut_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$name.spef
    read_extracted $::build/$name.spef
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts $report [format "%-18s %.1f" setup_wns_${corner}_ps [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
        puts $report [format "%-18s %.1f" hold_wns_${corner}_ps [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    set eco_pins {}
    foreach entry $::rewired {
        set inst [$::block findInst [lindex $entry 2]]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                lappend eco_pins {*}[get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    # Pin slacks come in the libraries' unit, ps.
    foreach {kind property} {setup slack_max hold slack_min} {
        set worst ""
        foreach pin $eco_pins {
            set slack [get_property $pin $property]
            if {[string is double -strict $slack] && ($worst eq "" || $slack < [lindex $worst 0])} {
                set worst [list $slack [get_full_name $pin]]
            }
        }
        if {$worst eq ""} {
            utl::error FLW 92 "No $kind slack through the ECO's cells."
        }
        puts $report [format "%-18s %.1f at %s" eco_${kind}_ps {*}$worst]
    }
    puts $report [format "%-18s %.1f" minutes [expr {([clock seconds] - $::start_time) / 60.0}]]
    close $report

    set paths $::build/reports/$name.paths.rpt
    report_checks -path_delay max -through $eco_pins -group_path_count 5 -format end > $paths
    report_checks -path_delay min -through $eco_pins -group_path_count 5 -format end >> $paths
    report_checks -path_delay max -through $eco_pins >> $paths
    report_checks -path_delay min -through $eco_pins >> $paths
}
