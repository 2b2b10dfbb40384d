source [file join [file dirname [info script]] .. flow setup.tcl]

set database [setting CONGESTION_DB]
set kind [setting CONGESTION_KIND]
set output [setting CONGESTION_CSV]
set maps {placement RUDY routing Routing}
if {![dict exists $maps $kind]} {
    error "congestion_map: unknown kind $kind, expected placement or routing"
}
if {![file isfile $database]} {
    error "congestion_map: missing database $database"
}
read_db $database

# LAYERS
# As the global route stage sets them, for both maps. RUDY takes its wire width from the layer range and counts
# the router's capacity reductions (adjustments, straps and SRAM blockages) as demand.
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]
foreach {layer adjustment} [setting ROUTING_ADJUSTMENT] {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The map is wanted most where the router fails, so it may finish with overflow here.
if {$kind eq "routing"} {
    global_route -congestion_iterations 50 -allow_congestion -verbose
}

# HEAT MAP
file mkdir [file dirname $output]
file delete -force $output
gui::dump_heatmap [dict get $maps $kind] $output

set stream [open $output r]
set header [gets $stream]
set cells 0
set peak 0.0
while {[gets $stream line] >= 0} {
    set value [lindex [split $line ,] 4]
    if {![string is double -strict $value]} {
        close $stream
        error "congestion_map: unparsed line in $output: $line"
    }
    incr cells
    set peak [expr {max($peak, $value)}]
}
close $stream
if {$cells == 0 || $peak <= 0.0} {
    error "congestion_map: empty $kind heat map in $output ($cells cells, peak $peak)"
}
puts [format "congestion_map: %s, %d cells, peak %.1f, %s" $kind $cells $peak $header]
