include = ["signoff/norris_dpda_compact.limits.toml", "flow/compact/power_sources.toml"]
design = "$build/rtl/design.json"
# As for revision A, whose mutant 1 took 18 to 25 CPU seconds to prove equivalent, at the edge of its time limit.
patience = 2

[vars]
build = "build/norris_dpda_compact"

# The compact derivative: revision B's patches on a copy of rtl/ at revision A's clocks, laid out from its own
# synthesis in the derivative's outline with the settings of flow/compact/config.mk. Its constraints are revision
# A's, and so are its port budgets; the scan-out crossing entry below is the derivative's own.
[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# POWER
[power]
workload = "test=workload,revision=B"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# PORT BUDGETS WITHOUT A LOCKED FIGURE
[[timing.port]]
name = ["cfg_phase"]
input_ns = [0.0, 0.470]             # the plan's figure for the chip's clock generator, as revision A

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.470]             # half a clk_core period, so that one figure serves both modes, as revision A

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.470]             # the scan inputs' budget: scan_en reaches the clock gates in scan shift

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ref_*", "obs_*"]
modes = ["shift"]
input_ns = [0.0, 0.815]             # the functional budgets, kept in scan shift

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["irq"]
modes = ["shift"]
output_ns = [0.0, 0.940]

# CROSSINGS
# Ahead of the reset entry, since the first entry that matches takes a crossing, and the scan order by clock
# leaf can end a chain on the sampling reset's own flop.
[[crossing]]
scheme = "other"
from = ["u_capture.*", "smp_rst_n_reg"]
to = ["scan_out*"]
modes = ["func"]
reason = "a scan chain with clk_smp flops ends on one of them, a capture flop or the synchronized sampling reset (smp_rst_n_reg), whose output reaches its scan_out port; scan_out is a test output, read only in scan shift, where clk_smp and clk_core are one tester clock, and its func-mode toggling is ignored by the chip"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_smp_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain (u_core_reset_sync, u_cfg_reset_sync, u_smp_reset_sync)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n_reg", "smp_rst_n_reg"]
modes = ["func"]
reason = "the synchronized core reset enters clk_smp, and the synchronized sampling reset enters clk_core, each through a dpda_sync of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.arm_toggle_reg", "u_capture.complete_toggle_reg"]
reason = "single-bit toggles of the capture handshake: arm from clk_core into u_capture.u_arm_sync, complete from clk_smp into u_capture.u_complete_sync"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the layout flow; the RTL ties scan_out low and leaves scan_in unread"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, clocked from the clk_core side, where a scan chain passes from its clk_core flops to its clk_smp flops"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_wstrb", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the slave ignores protection and byte strobes, and addresses are word aligned"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), as the interface document's port table states, so bit 0 of each response is always 0"
