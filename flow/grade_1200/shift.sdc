set_units -time ps -capacitance fF

# SHIFT CLOCKS
# The tester shifts every chain from one 200 MHz clock on both clock pins, so clk_core and clk_smp are timed
# together here, and chains that change clock do so behind a lockup latch.
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_smp -period 5000 [get_ports clk_smp]

# With scan_en high the divider gate passes every clk_core pulse, so clk_cfg is clk_core behind the gate.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -combinational \
    [get_pins u_cfg_clock_gate.u_cell/GCLK]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: every scan flip-flop (SDFH) takes its scan input, so the case analysis holds the flip-flops' SE pins
# at 1, not the scan_en port. OpenSTA passes no rising edge through an ICG cell whose SE is held at 1, so holding
# the port would leave every register behind a clock gate, and clk_cfg's latency up to the divider gate, untimed.
# The clock gates' SE pins stay free and pass the clock at both settings, and scan_en is timed into them below. A
# netlist from synthesis has no scan flip-flops yet, and there every flip-flop times its D input.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
    -filter "lib_pin_name == SE"]
# Scan shift mode: the scan flip-flops' SE pins at 1, as described above.
if {[llength $scan_enables]} { set_case_analysis 1 $scan_enables }

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only (25 C, 0.7 V), so their arcs get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256 */fakeram_256x128}]

source [file join [file dirname [info script]] interfaces.sdc]

# SCAN ENABLE
# The tester raises scan_en ahead of the first shift clock and holds it through the shift, launched on the shift
# clock like scan_in, with the same budget; it reaches the clock gates' SE pins.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 470 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
