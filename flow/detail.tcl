source [file join [file dirname [info script]] setup.tcl]
open_stage stitch
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ELECTRICAL REPAIR
# The stitched chains, the scan port buffers and the spare clusters are new since global placement. The
# layout constraints leave scan_en free, so the repair builds a buffer tree for its 9,500 loads.
estimate_parasitics -placement
repair_design
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage placed
report_stage placed
