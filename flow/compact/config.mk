# COMPACT DERIVATIVE
# The cost-down derivative of the block: revision B's function at revision A's clocks, a full-mask layout of its
# own in a die of the same width and 22.68 um less height. make reads this file after flow/config.mk when
# DERIVATIVE=compact, so revision A's settings stay as released; every setting below differs from revision A's.
export LEVEL         = norris_dpda_compact
export BUILD_DIR     = build/$(LEVEL)
export NETLIST       = $(BUILD_DIR)/synth.v

# RTL
# Revision B's patches on a copy of rtl/, with clk_core at revision A's period in the copy's design file.
COMPACT_PATCHES      = eco/copies.patch eco/flag.patch eco/skip.patch
COMPACT_PERIOD_NS    = 0.941176
COMPACT_REVISION     = B
export DESIGN_JSON   = $(BUILD_DIR)/rtl/design.json

# LAYOUT CELLS
# Synthesis maps LVT and RVT as revision A (SYNTH_VT). Repair may also size a cell into SLVT; check-cells
# measures the share against the 32% limit.
export SYNTH_VT      = LVT RVT
export ASAP7_USE_VT  = LVT RVT SLVT

# FLOORPLAN
# The slot: revision A's width, 22.68 um less height (aspect 1.847), 60% starting utilization.
export DIE_SIZE          = 271.296 146.880
export CORE_UTILIZATION  = 60
export DIE_ASPECT        = 1.847
# West pins in the two gaps between the capture pairs, six M4 tracks apart.
export PIN_PITCH_WEST    = 0.288

# POWER GRID
export POWER_SOURCES     = flow/compact/power_sources.toml

# SPARE CELLS
# Four rows of clusters in the shorter core (35 um gave five): 8 x 4 clusters, 33.4 x 35.6 um apart.
export SPARE_PITCH       = 36.0

# DETAILED PLACEMENT
# Setup repair with ideal clocks at placement, as in the 1.2 GHz grade (flow/place_repair.tcl).
export PLACE_SETUP_MARGIN = 0

# CLOCK TREE
# Tap rows by the regions: the store row with its channels, and the logic region north of it.
export CLOCK_TAP_ROWS    = 0 86.4

# GLOBAL ROUTE
# The clock range binds only the trunk and the tree's upper levels, since the router keeps leaf clock nets on
# the signal range. From M6 the trunk routes on M6 and M7, the layers that the tree stage estimates it on.
export MIN_CLOCK_LAYER   = M6

# ECO
# Hold repaired to 10 ps on the routed, extracted layout: in compact-3 the repair stage's last detailed route
# took 6.3 ps from u_capture.obs_ram0.u_macro/wdata_in[35], which the repair had left at 5 ps, and the sign-off
# found -1.3 ps at FF.
export ECO_HOLD_MARGIN   = 10

