source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]

# LAYERS
# Signals and clocks stay on M2 to M7, under the M8 and M9 grid. Clocks start at M4, where the tree's wire
# estimate was made.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $::build/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_before_repair global_routing

# TIMING REPAIR
# The routed wires replace the placement estimate. The resizer reroutes the nets that it changes on its own,
# and an incremental route of our own around its repairs broke the router's edge counts (GRT-0228), so ours
# covers the legalization only. The repair times its new nets on placement estimates, and routes 50 ps slower
# were seen after the first round, so a second round repairs again on the new global routes.
foreach round {1 2} {
    repair_design
    repair_timing -setup -setup_margin [setting ROUTE_SETUP_MARGIN] -repair_tns 100
    repair_timing -hold -hold_margin [setting ROUTE_HOLD_MARGIN]
    global_route -start_incremental
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $::build/reports/groute_congestion_repair$round.rpt
    estimate_parasitics -global_routing
    utl::report [format "Global route repair round %d: setup %.1f ps, hold %.1f ps" $round \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules, so this only confirms that nothing is reported.
check_antennas -report_file $::build/reports/groute_antennas.rpt

write_stage groute
report_stage groute global_routing
set report [open $::build/reports/groute.rpt a]
puts $report [format "%-18s %.1f" hold_wns_ps [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $report
