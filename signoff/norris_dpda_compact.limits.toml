kind = "block"
kit = "asap7"
cells = 102000                      # ceiling: twice the planned 51,000 placed cells

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer = "M7"                    # signal layers M1 to M7

[power.macro_mw]
fakeram7_256x256 = 9.0
fakeram_256x128 = 5.0
fakeregfile_128x64 = 3.0

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941176                # 1.0625 GHz
uncertainty_ns = [0.008, 0.0283]    # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.882352                # clk_core divided by two
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 2.034505                # 491.52 MHz
uncertainty_ns = [0.008, 0.0611]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                     # 200 MHz
uncertainty_ns = [0.008, 0.150]

# PORTS
[[timing.port]]
name = ["ref_*", "obs_*"]
modes = ["func"]
input_ns = [0.0, 0.815]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_capture_cycles"     # FIGURE capture_cycles of the workload run
max = 43000

[[goal]]
figure = "die_width_um"             # the slot's length, as revision A
min = 271.29
max = 271.30

[[goal]]
figure = "die_aspect"               # long side east-west, 22.68 um less height than revision A
value = "die_width_um / die_height_um"
min = 1.84
max = 1.85

[[goal]]
figure = "die_area_um2"             # 271.296 x 146.880 um, 60% starting utilization
min = 39838
max = 39858
