proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
    if {$default eq ""} { error "clock_report: $name is not set" }
    return $default
}

proc fail {message} {
    puts "FAIL $message"
    if {[info exists ::stream] && $::stream ne ""} {
        puts $::stream "FAIL $message"
        close $::stream
    }
    exit 1
}

set database [setting CLOCK_DB]
set corner [setting CLOCK_CORNER]
set sdc [setting CLOCK_SDC flow/constraints/func.sdc]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set output [setting CLOCK_REPORT]
set insertion_limit [setting CLOCK_INSERTION_LIMIT]
set skew_limit [setting CLOCK_SKEW_LIMIT]
set slew_limit [setting CLOCK_SLEW_LIMIT]
set clocks {clk_core clk_cfg}

file mkdir [file dirname $output]
set stream [open $output w]
set parasitics [expr {$spef eq "" ? "placement parasitics" : [file tail $spef]}]
puts $stream "CLOCK TREE [file tail $database], corner $corner, $parasitics"

foreach path [list $database $sdc] {
    if {![file exists $path]} { fail "missing input $path" }
}
if {$spef ne "" && ![file exists $spef]} { fail "missing input $spef" }
set tags {slow SS fast FF typical TT}
if {![dict exists $tags $corner]} { fail "unknown corner $corner, expected one of [dict keys $tags]" }
set tag [dict get $tags $corner]

# LIBRARIES
# One corner a session, so that a generated clock's latency is never mixed between corners.
set platform [setting PLATFORM_DIR]
suppress_message STA 1212
foreach vt [lsort -unique [concat [setting ASAP7_USE_VT] [setting CLOCK_VT]]] {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
                      INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}_${tag}_nldm_220123.lib] {
        set path $platform/lib/NLDM/asap7sc7p5t_$file
        if {![file exists $path]} { fail "missing Liberty $path" }
        read_liberty $path
    }
}
foreach master [setting SRAM_MASTERS] { read_liberty $platform/lib/NLDM/$master.lib }

# DESIGN AND PARASITICS
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
foreach name $clocks {
    if {[llength [get_clocks -quiet $name]] != 1} { fail "clock $name is not defined by $sdc" }
}
set_propagated_clock [all_clocks]
if {$spef eq ""} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement

    # Nets under the trunk rule are routed on M6 and M7 at double width.
    lassign [setting CLOCK_TRUNK_WIRE_RC] h_resistance h_capacitance v_resistance v_capacitance
    set_wire_rc -clock -h_resistance $h_resistance -h_capacitance $h_capacitance \
        -v_resistance $v_resistance -v_capacitance $v_capacitance
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
            est::estimate_parasitic_net [get_nets [$net getName]]
        }
    }
} else {
    read_spef $spef
}

# SINKS
# Every register and macro clock pin that a clk_core or clk_cfg edge reaches. A clock gate is a node of the
# tree, not a sink, and is known by a clock on one of its outputs.
proc is_gate {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[get_property $pin is_clock]} { return 1 }
    }
    return 0
}

set candidates [all_registers -clock_pins]
foreach db_inst [[ord::get_db_block] getInsts] {
    if {![[$db_inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$db_inst getName]] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} { lappend candidates $pin }
    }
}

set arrivals [dict create]
set over_slew 0
set seen [dict create]
set unclocked {}
foreach pin $candidates {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set inst [get_cells -of_objects $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew < 0} { fail "$name: unparsed slew '$slew'" }
    if {$slew > $slew_limit} { incr over_slew }
    if {![info exists slowest] || $slew > [lindex $slowest 0]} { set slowest [list $slew $name] }
    if {[is_gate $inst]} continue
    set reaching [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $reaching]} { lappend unclocked $name }
    set clock ""
    foreach candidate $clocks {
        if {$candidate in $reaching} { set clock $candidate }
    }
    if {$clock eq ""} continue
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || $value < 0 || $value > 1e6} {
        fail "$name ($clock): unparsed or impossible arrival '$value'"
    }
    dict set arrivals $clock $name $value
}

if {![info exists slowest]} { fail "no register clock pin has a slew" }
if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins are reached by no clock, first [lindex $unclocked 0]"
}

# FIGURES
proc extremes {pins} {
    set ranked [lsort -real -stride 2 -index 1 $pins]
    set count [expr {[llength $ranked] / 2}]
    set sum 0.0
    foreach {pin value} $ranked { set sum [expr {$sum + $value}] }
    return [list $count [lindex $ranked 1] [expr {$sum / $count}] [lindex $ranked end] \
                [lindex $ranked 0] [lindex $ranked end-1] $ranked]
}

set failures {}
set all {}
puts $stream [format "%-10s %6s %9s %9s %9s %9s" clock sinks earliest mean latest skew]
foreach clock $clocks {
    if {![dict exists $arrivals $clock] || [dict size [dict get $arrivals $clock]] == 0} {
        fail "no register or macro clock pin is reached by $clock"
    }
    set pins [dict get $arrivals $clock]
    lassign [extremes $pins] count earliest mean latest
    puts $stream [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock $count $earliest $mean $latest \
                      [expr {$latest - $earliest}]]
    set all [concat $all $pins]
}
lassign [extremes $all] count earliest mean latest first last ranked
set skew [expr {$latest - $earliest}]
puts $stream [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" both $count $earliest $mean $latest $skew]
puts $stream [format "largest clock-pin slew %.1f ps at %s, %d pins over %s ps" {*}$slowest $over_slew $slew_limit]
puts $stream ""
puts $stream "earliest sinks (ps)"
foreach {pin value} [lrange $ranked 0 19] { puts $stream [format "  %9.1f  %s" $value $pin] }
puts $stream "latest sinks (ps)"
foreach {pin value} [lrange $ranked end-19 end] { puts $stream [format "  %9.1f  %s" $value $pin] }
puts $stream ""

# LIMITS
# Insertion is judged at the slow corner and skew at every corner, over the clk_core and clk_cfg sinks together.
if {$corner eq "slow"} {
    if {$latest > $insertion_limit} {
        lappend failures [format "insertion %.1f ps at %s, over %s ps" $latest $last $insertion_limit]
    } else {
        puts $stream [format "PASS insertion %.1f ps (limit %s ps)" $latest $insertion_limit]
    }
}
# Clock-pin slew is judged at the typical corner, over the registers and clock gates of every clock.
if {$corner eq "typical"} {
    if {[lindex $slowest 0] > $slew_limit} {
        lappend failures [format "slew %.1f ps at %s, %d pins over %s ps" {*}$slowest $over_slew $slew_limit]
    } else {
        puts $stream [format "PASS slew %.1f ps at typical corner (limit %s ps)" [lindex $slowest 0] $slew_limit]
    }
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps at %s corner (%s to %s), over %s ps" $skew $corner $first $last \
                          $skew_limit]
} else {
    puts $stream [format "PASS skew %.1f ps at %s corner (limit %s ps)" $skew $corner $skew_limit]
}
if {[llength $failures]} {
    foreach failure $failures { puts $stream "FAIL $failure" }
    close $stream
    puts [exec cat $output]
    exit 1
}
close $stream
puts [exec cat $output]
