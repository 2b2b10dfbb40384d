set_units -time ps -capacitance fF

# CLK_CORE
# clk_cfg is left out, so the clock check must stop.
create_clock -name clk_core -period 941.176 [get_ports clk_core]
