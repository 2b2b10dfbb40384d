source [file join [file dirname [info script]] .. constraints flow_shift.sdc]

# SCAN OUTPUTS
# The repair stage's shift pass asks every scan output for 20 ps more hold than the budget's minimum of 0, hence
# the minimum output delay of -20 ps. A chain that ends on a clk_smp flop meets its port against clk_core's mean
# arrival, about 70 ps later at FF. In compact-1 the repair saw +7.1 ps at scan_out[5] on the routed parasitics,
# and the sign-off found -9.3 ps on the final layout: the path was 11.4 ps faster there, and the sign-off's
# mean-arrival register 4.2 ps later than the flow's. This file is read by the repair stage alone.
set_output_delay {*}[at_mean_arrival clk_core] -max 470 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_core] -min -20 [get_ports scan_out*]
