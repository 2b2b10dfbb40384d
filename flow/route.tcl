source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage groute
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
detailed_route -output_drc $::build/reports/route_drc.rpt -droute_end_iter [setting ROUTE_END_ITERATION] -verbose 1
if {![design_is_routed]} {
    utl::error FLW 60 "Nets are left unrouted."
}
check_antennas -report_file $::build/reports/route_antennas.rpt

write_stage route
report_stage route extracted
