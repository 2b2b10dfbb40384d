proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design [setting TIMING_DESIGN build/norris_dpda/synth.v]
set output_dir [setting TIMING_OUTPUT_DIR build/constraints/timing]
set modes [setting TIMING_MODES "func shift"]
set script [info script]
file mkdir $output_dir

# ONE SESSION A MODE
# OpenSTA cannot drop an SDC, so each mode is timed in an openroad of its own.
if {![info exists ::env(TIMING_MODE)]} {
    set failed {}
    foreach mode $modes {
        set ::env(TIMING_MODE) $mode
        if {[catch {exec openroad -no_init -exit -threads [setting TIMING_THREADS 4] $script \
                >& $output_dir/$mode.log} message]} {
            lappend failed $mode
            puts "$mode: $message"
        }
        puts [exec grep -A100 "^WORST PATHS" $output_dir/$mode.rpt]
    }
    if {[llength $failed]} { error "timing failed in: $failed" }
    exit
}
set mode $::env(TIMING_MODE)

# LIBRARIES
# Standard cells first, so that the session's units are the kit's ps and fF.
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_${vt}_SS_nldm_*.lib.gz] { read_liberty $lib }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeregfile_128x64 fakeram7_256x256 fakeram_256x128}
foreach name $macros { read_liberty $platform/lib/NLDM/$name.lib }

# DESIGN
if {[file extension $design] eq ".odb"} {
    read_db $design
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach name $macros { read_lef $platform/lef/$name.lef }
    read_verilog $design
    link_design norris_dpda
}

# A netlist straight from synthesis drives macro pins and large fanouts with small cells. With TIMING_REPAIR
# set, slew and capacitance are repaired in this session only, so that the report shows the logic depth.
set repair [expr {[setting TIMING_REPAIR 0] == 1}]

# A built tree has clock buffers on the clk_core net; the SDC then counts port budgets from the registers.
set ::clock_tree_built [expr {[setting TIMING_PROPAGATED 0] == 1}]
read_sdc flow/constraints/$mode.sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

if {$repair} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}
    repair_design -pre_placement
}

# REPORTS
set report $output_dir/$mode.rpt
set stream [open $report w]
puts $stream "MODE $mode, SS corner, [file tail $design][expr {$repair ? ", slew and capacitance repaired" : ""}]"
close $stream
foreach command [list \
        "check_setup -verbose" \
        "report_clock_properties" \
        "report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1" \
        "report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1" \
        "report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1" \
        "report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1" \
        "report_check_types -max_slew -max_capacitance -max_fanout -violators"] {
    tee -append -file $report $command
}

# WORST PATHS
# The worst setup and hold path of each path group, and the mode's totals.
set stream [open $report a]
puts $stream "WORST PATHS"
close $stream
tee -append -file $report "report_checks -path_delay max -group_path_count 1 -format summary -digits 1"
tee -append -file $report "report_checks -path_delay min -group_path_count 1 -format summary -digits 1"
set stream [open $report a]
puts $stream [format "worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $stream
