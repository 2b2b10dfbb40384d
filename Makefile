include flow/config.mk

# The 1.2 GHz grade's settings follow revision A's and replace them where they differ.
ifeq ($(GRADE),1200)
include flow/grade_1200/config.mk
CONFIG_FILES   = flow/config.mk flow/grade_1200/config.mk
SDC_FILES      = $(wildcard flow/grade_1200/*.sdc)
SYNTH_SETTINGS = SYNTH_VT GRADE_PATCHES GRADE_PERIOD_NS GRADE_REVISION
SYNTH_INPUTS   = $(STAMPS)/rtl
SYNTH_DEPENDS  = $(DESIGN_JSON)
PLACE_TCL      = flow/place_repair.tcl
PLACE_SETTINGS = PLACE_SETUP_MARGIN
CTS_STEPS      = flow/restitch.tcl
ROUTED_PICTURE = runs/routed_1200.png
VIEW_SDC_DIR   = flow/grade_1200
STAGE_KEY_TARGETS = $(BUILD_DIR)/final.gds
export GRADE
endif

# The compact derivative's settings follow revision A's and replace them where they differ. Its own floorplan and
# tree stage scripts (flow/compact) carry what they need of revision A's, which stay as released.
ifeq ($(DERIVATIVE),compact)
include flow/compact/config.mk
CONFIG_FILES   = flow/config.mk flow/compact/config.mk
SYNTH_SETTINGS = SYNTH_VT COMPACT_PATCHES COMPACT_PERIOD_NS COMPACT_REVISION
SYNTH_INPUTS   = $(STAMPS)/rtl
SYNTH_DEPENDS  = $(DESIGN_JSON)
RTL_COPY_SETTINGS = COMPACT_PATCHES COMPACT_PERIOD_NS COMPACT_REVISION
RTL_COPY_PATCHES  = $(COMPACT_PATCHES)
RTL_COPY_PERIOD   = $(COMPACT_PERIOD_NS)
RTL_COPY_REVISION = $(COMPACT_REVISION)
RTL_COPY_CONFIG   = flow/compact/config.mk
RTL_COPY_SDC      = flow/constraints/func.sdc flow/constraints/shift.sdc
FLOORPLAN_TCL  = flow/compact/floorplan.tcl
FLOORPLAN_CHECK = scripts/check_floorplan_compact.py
FLOORPLAN_CHECK_ARGS = --limits signoff/norris_dpda_compact.limits.toml
PLACE_TCL      = flow/place_repair.tcl
PLACE_SETTINGS = PLACE_SETUP_MARGIN
CTS_TCL        = flow/compact/clock.tcl
CTS_FILES      = flow/compact/clock.tcl flow/compact/clock_trunk.tcl flow/clock_leaf.tcl flow/clock_match.tcl \
                 flow/compact/scan_order.tcl
CTS_SETTINGS   = CLOCK_TAP_ROWS
POWER_SOURCES_TCL = flow/compact/power_sources.tcl
PLACED_PICTURE = runs/placed_compact.png
ROUTED_PICTURE = runs/routed_compact.png
STAGE_KEY_TARGETS = $(BUILD_DIR)/final.gds
ECO_FUNC_SDC   = flow/compact/flow_eco.sdc
ECO_SHIFT_SDC  = flow/compact/flow_shift.sdc
ECO_SDC_FILES  = flow/constraints/shift.sdc flow/constraints/flow_shift.sdc flow/compact/flow_shift.sdc \
                 flow/compact/flow_eco.sdc
export DERIVATIVE
endif
LEVEL ?= $(DESIGN)

.DELETE_ON_ERROR:

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

STAMPS   = $(BUILD_DIR)/stamps
LOGS    ?= $(BUILD_DIR)/logs
OPENROAD = openroad -no_init -no_splash -exit
TOOLS   := $(shell openroad -version 2>&1 | tail -1) $(shell yosys -V 2>&1 | head -1)
SDC_FILES ?= $(wildcard flow/constraints/*.sdc)
CONFIG_FILES ?= flow/config.mk
CONFIG_ARGS = $(addprefix --config ,$(CONFIG_FILES))
CHECK_DB ?= $(BUILD_DIR)/placed.odb

# The key of a stage: the named settings' values, the tool versions and the contents of the files given.
settings = $(TOOLS) $(foreach name,$(1),$(name)=$(strip $($(name))))

.PHONY: function signoff all synth floorplan global spares stitch place cts groute route eco final check-floorplan check-floorplan-bad \
        check-clock check-clock-bad early picture picture-routed power-sources ci ci-function ci-layout FORCE
all: place

# SYNTHESIS
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

SYNTH_SETTINGS ?= ASAP7_USE_VT
SYNTH_INPUTS ?= design.json $(RTL_FILES)
SYNTH_VT ?= $(ASAP7_USE_VT)

$(STAMPS)/synth: FORCE $(SYNTH_DEPENDS)
	@flow/stamp.sh $@ "$(call settings,$(SYNTH_SETTINGS))" $(SYNTH_INPUTS) $(wildcard flow/synth*)

$(BUILD_DIR)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	ASAP7_USE_VT="$(SYNTH_VT)" SYNTH_OUTPUT_DIR=$(BUILD_DIR) SYNTH_THREADS=$(NUM_CORES) yosys -c flow/synth.tcl 2>&1 \
	    | tee $(LOGS)/synth.log > /dev/null
	@tail -8 $(BUILD_DIR)/synth_stat.txt

synth: $(BUILD_DIR)/synth.v

# FLOORPLAN
FLOORPLAN_SETTINGS = NETLIST FLOW_SDC SRAM_MASTERS SRAM_ROLES DIE_SIZE CORE_UTILIZATION DIE_ASPECT CORE_MARGIN \
    MACRO_HALO WEST_BAND_WIDTH STORE_CHANNEL MIN_CLEAR_ROW PIN_PITCH_WEST PIN_PITCH_NORTH TAP_DISTANCE \
    M7_STRAP_WIDTH M7_STRAP_PITCH TOP_STRAP_WIDTH TOP_STRAP_PITCH MIN_ROUTING_LAYER MAX_ROUTING_LAYER NUM_CORES

FLOORPLAN_TCL ?= flow/floorplan.tcl
FLOORPLAN_FILES = flow/setup.tcl $(FLOORPLAN_TCL) flow/power_grid.tcl flow/scan_swap.tcl

$(STAMPS)/floorplan: FORCE $(NETLIST)
	@flow/stamp.sh $@ "$(call settings,$(FLOORPLAN_SETTINGS))" $(NETLIST) $(SDC_FILES) $(FLOORPLAN_FILES)

# GLOBAL PLACEMENT
$(STAMPS)/global: FORCE $(BUILD_DIR)/floorplan.odb
	@flow/stamp.sh $@ "$(call settings,PLACE_DENSITY GPL_TIMING_DRIVEN NUM_CORES)" $(STAMPS)/floorplan flow/global.tcl

# SPARE CELLS
SPARE_SETTINGS = SPARE_PITCH SPARE_GATES SPARE_FLOP SPARE_LANE_NETS SPARE_LANE_GATES SPARE_GRAM_NETS \
    SPARE_GRAM_GATES

$(STAMPS)/spares: FORCE $(BUILD_DIR)/global.odb
	@flow/stamp.sh $@ "$(call settings,$(SPARE_SETTINGS))" $(STAMPS)/global flow/spares.tcl

# SCAN STITCH
$(STAMPS)/stitch: FORCE $(BUILD_DIR)/spares.odb
	@flow/stamp.sh $@ "$(call settings,SCAN_CHAINS LOCKUP_LATCH SYNC_PATTERN)" $(STAMPS)/spares flow/stitch.tcl

# DETAILED PLACEMENT
PLACE_TCL ?= flow/detail.tcl

$(STAMPS)/placed: FORCE $(BUILD_DIR)/stitch.odb
	@flow/stamp.sh $@ "$(call settings,NUM_CORES $(PLACE_SETTINGS))" $(STAMPS)/stitch $(PLACE_TCL)

# CLOCK TREE
CLOCK_SETTINGS = CLOCK_VT CLOCK_TRUNK_WIRE_RC CLOCK_ROOT_BUFFER CLOCK_HUB_BUFFER CLOCK_TRUNK_BUFFER \
    CLOCK_REPEATER_DISTANCE CLOCK_GATE_CELL CLOCK_TAP_PITCH CLOCK_TAP_FANOUT CLOCK_BRANCH_BUFFER CLOCK_BRANCH_FANOUT \
    CLOCK_LEAF_BUFFER CLOCK_LEAF_SIZE CLOCK_LEAF_SPAN CLOCK_BRANCH_SPAN CLOCK_LEAF_BUFFERS CLOCK_MATCH_BUFFER CLOCK_MATCH_STEP \
    CLOCK_MATCH_FIRST_STEP CLOCK_SETUP_MARGIN CLOCK_HOLD_MARGIN NUM_CORES

CTS_TCL ?= flow/clock.tcl
CTS_FILES ?= flow/clock.tcl flow/clock_trunk.tcl flow/clock_leaf.tcl flow/clock_match.tcl

$(STAMPS)/cts: FORCE $(BUILD_DIR)/placed.odb
	@flow/stamp.sh $@ "$(call settings,$(CLOCK_SETTINGS) $(CTS_SETTINGS))" $(STAMPS)/placed $(CTS_FILES) $(CTS_STEPS)

# GLOBAL ROUTE
$(STAMPS)/groute: FORCE $(BUILD_DIR)/cts.odb
	@flow/stamp.sh $@ "$(call settings,MIN_CLOCK_LAYER ROUTING_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN \
	    NUM_CORES)" $(STAMPS)/cts flow/groute.tcl

# DETAILED ROUTE
$(STAMPS)/route: FORCE $(BUILD_DIR)/groute.odb
	@flow/stamp.sh $@ "$(call settings,ROUTE_END_ITERATION NUM_CORES)" $(STAMPS)/groute flow/route.tcl

# ECO REPAIR
# On the routed, extracted layout: slew, setup and hold in functional mode, then hold in scan shift, and one
# detailed route of the nets that both passes touched.
ECO_SETTINGS = ECO_SETUP_MARGIN ECO_HOLD_MARGIN EXTRACT_CUT_RESISTANCE MIN_CLOCK_LAYER ROUTING_ADJUSTMENT \
    ROUTE_END_ITERATION NUM_CORES

ECO_FUNC_SDC ?= $(FLOW_SDC)
ECO_SHIFT_SDC ?= flow/constraints/flow_shift.sdc
ECO_SDC_FILES ?= flow/constraints/shift.sdc flow/constraints/flow_shift.sdc

$(STAMPS)/eco: FORCE $(BUILD_DIR)/route.odb
	@flow/stamp.sh $@ "$(call settings,$(ECO_SETTINGS))" $(STAMPS)/route flow/eco.tcl $(ECO_SDC_FILES)

# FILL
$(STAMPS)/final: FORCE $(BUILD_DIR)/eco.odb
	@flow/stamp.sh $@ "$(call settings,FILL_CELLS)" $(STAMPS)/eco flow/fill.tcl

# Each stage opens the previous stage's database and writes its own.
$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan
$(BUILD_DIR)/global.odb: $(STAMPS)/global
$(BUILD_DIR)/spares.odb: $(STAMPS)/spares
$(BUILD_DIR)/stitch.odb: $(STAMPS)/stitch
$(BUILD_DIR)/placed.odb: $(STAMPS)/placed
$(BUILD_DIR)/cts.odb: $(STAMPS)/cts
$(BUILD_DIR)/groute.odb: $(STAMPS)/groute
$(BUILD_DIR)/route.odb: $(STAMPS)/route
$(BUILD_DIR)/eco.odb: $(STAMPS)/eco
$(BUILD_DIR)/final.odb: $(STAMPS)/final
$(BUILD_DIR)/floorplan.odb:
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(OPENROAD) $(FLOORPLAN_TCL) 2>&1 | tee $(LOGS)/floorplan.log
$(BUILD_DIR)/global.odb $(BUILD_DIR)/spares.odb $(BUILD_DIR)/stitch.odb:
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(OPENROAD) flow/$(basename $(notdir $@)).tcl 2>&1 | tee $(LOGS)/$(basename $(notdir $@)).log
$(BUILD_DIR)/placed.odb:
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(OPENROAD) $(PLACE_TCL) 2>&1 | tee $(LOGS)/placed.log
$(BUILD_DIR)/cts.odb:
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(OPENROAD) $(CTS_TCL) 2>&1 | tee $(LOGS)/cts.log
	$(foreach step,$(CTS_STEPS),$(OPENROAD) $(step) 2>&1 | tee $(LOGS)/$(basename $(notdir $(step))).log;)
$(BUILD_DIR)/groute.odb:
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(LOGS)/groute.log
$(BUILD_DIR)/route.odb:
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log
$(BUILD_DIR)/eco.odb:
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	ECO_INPUT=route ECO_OUTPUT=eco_func ECO_MODE=func ECO_SPEF=route ECO_ROUTE=0 FLOW_SDC=$(ECO_FUNC_SDC) \
	    $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_func.log
	ECO_INPUT=eco_func ECO_OUTPUT=eco ECO_MODE=shift ECO_SPEF=route ECO_ROUTE=1 FLOW_SDC=$(ECO_SHIFT_SDC) FLOW_CORNERS=fast \
	    $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log
$(BUILD_DIR)/final.odb:
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(OPENROAD) flow/fill.tcl 2>&1 | tee $(LOGS)/fill.log

floorplan: $(BUILD_DIR)/floorplan.odb
global: $(BUILD_DIR)/global.odb
spares: $(BUILD_DIR)/spares.odb
stitch: $(BUILD_DIR)/stitch.odb
place: $(BUILD_DIR)/placed.odb
cts: $(BUILD_DIR)/cts.odb
groute: $(BUILD_DIR)/groute.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb

# CHECKS
FLOORPLAN_CHECK ?= scripts/check_floorplan.py
FLOORPLAN_CHECK_ARGS ?=

check-floorplan: $(BUILD_DIR)/floorplan.odb $(CHECK_DB)
	$(OPENROAD) -python $(strip $(FLOORPLAN_CHECK) $(CONFIG_ARGS) $(FLOORPLAN_CHECK_ARGS)) \
	    --floorplan $(BUILD_DIR)/floorplan.odb --design $(CHECK_DB) 2>&1 | tee $(LOGS)/check_floorplan.log

# Each bad case must fail, and exactly on the items that it lists as expected.
BAD_CASES = $(wildcard tests/cases/floorplan_bad*)

check-floorplan-bad:
	@mkdir -p $(LOGS)
	@for case in $(BAD_CASES); do \
	    name=$$(basename $$case); \
	    echo "$$name"; \
	    $(OPENROAD) -python scripts/check_floorplan.py --config $$case/config.mk \
	        --floorplan $$case/design.def --design $$case/design.def > $(LOGS)/check_$$name.log 2>&1; \
	    test $$? -ne 0 || { echo "$$name: the check passed a bad case"; exit 1; }; \
	    python3 scripts/expect_failures.py $(LOGS)/check_$$name.log $$case/expected.txt || exit 1; \
	done

# The compact derivative's bad case runs the floorplan sections of its own check, since it holds no logic.
COMPACT_BAD_CASE = tests/cases/compact_floorplan_bad

check-floorplan-bad-compact:
	@mkdir -p $(LOGS)
	@$(OPENROAD) -python scripts/check_floorplan_compact.py --config $(COMPACT_BAD_CASE)/config.mk \
	    --limits signoff/norris_dpda_compact.limits.toml --only "outline,srams,west band,rows,supplies,pins,layers" \
	    --floorplan $(COMPACT_BAD_CASE)/design.def --design $(COMPACT_BAD_CASE)/design.def \
	    > $(LOGS)/check_compact_floorplan_bad.log 2>&1; \
	test $$? -ne 0 || { echo "compact_floorplan_bad: the check passed a bad case"; exit 1; }
	python3 scripts/expect_failures.py $(LOGS)/check_compact_floorplan_bad.log $(COMPACT_BAD_CASE)/expected.txt

.PHONY: check-floorplan-bad-compact

# Insertion at the slow corner and skew at every corner, over every clk_core and clk_cfg sink, and clock-pin
# slew at the typical corner, one corner a session.
# Without SPEF files the check reads placement parasitics.
CLOCK_CHECK_DB ?= $(BUILD_DIR)/cts.odb
CLOCK_REPORTS ?= $(BUILD_DIR)/reports
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
CLOCK_SPEF_TYPICAL ?=

check-clock: $(CLOCK_CHECK_DB)
	@mkdir -p $(LOGS) $(CLOCK_REPORTS)
	@failed=""; \
	for corner in slow fast typical; do \
	    report=$(CLOCK_REPORTS)/clock_$$corner.rpt; \
	    rm -f $$report; \
	    spef=$$(case $$corner in slow) echo "$(CLOCK_SPEF_SLOW)";; fast) echo "$(CLOCK_SPEF_FAST)";; \
	        typical) echo "$(CLOCK_SPEF_TYPICAL)";; esac); \
	    CLOCK_DB=$(CLOCK_CHECK_DB) CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef CLOCK_REPORT=$$report \
	        $(OPENROAD) scripts/clock_report.tcl \
	        > $(LOGS)/check_clock_$$corner.log 2>&1 || failed="$$failed $$corner"; \
	    cat $$report 2>/dev/null || echo "$$corner: no report"; \
	done; \
	test -z "$$failed" || { echo "check-clock failed at:$$failed"; exit 1; }

# Each bad case runs on the placed database, which has no tree, at the slow corner unless its corner file
# names another, and must fail on every line it expects.
CLOCK_BAD_CASES = $(wildcard tests/cases/clock_bad*)

check-clock-bad: $(BUILD_DIR)/placed.odb
	@mkdir -p $(LOGS)
	@for case in $(CLOCK_BAD_CASES); do \
	    name=$$(basename $$case); \
	    sdc=$$(if test -f $$case/func.sdc; then echo $$case/func.sdc; else echo $(FLOW_SDC); fi); \
	    corner=$$(if test -f $$case/corner; then cat $$case/corner; else echo slow; fi); \
	    CLOCK_DB=$(BUILD_DIR)/placed.odb CLOCK_CORNER=$$corner CLOCK_SDC=$$sdc CLOCK_REPORT=$(LOGS)/$$name.rpt \
	        $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/check_$$name.log 2>&1 \
	        && { echo "$$name: the check passed a bad case"; exit 1; }; \
	    while read -r line; do \
	        grep -qF "FAIL $$line" $(LOGS)/check_$$name.log || { echo "$$name: no failure on $$line"; exit 1; }; \
	    done < $$case/expected.txt; \
	    echo "$$name: failed as expected"; \
	done

# SIGN-OFF
# Revision A, revision A with the overflow flag, and revision B each go through the sign-off command with their
# own configuration. The project's own checks and the hand-off views run on revision A and on revision B, whatever
# the command said, and each own check's miss is open only under its key in signoff/pending. With
# SIGNOFF_ARGS=--record each run writes its figures to runs/signoff.csv.
#
# make signoff keeps what runs side by side within the machine's 15 cores, in two streams. The sign-off runs
# go one at a time, A, the flag, then B, each under a lock. The ECO routes take 8 threads (NUM_CORES) beside the
# first two runs, which take 7 cores each. Once the second route has ended its 8 cores take each revision's
# views, own checks and read-back, then the XORs, at most 4 processes, and B's run takes 11. A sign-off run
# keeps every core it is given busy, and its mutant proofs have a limit of 20 CPU seconds that came out undecided
# on an oversubscribed machine. The order comes from the order-only prerequisites that make signoff passes in,
# so each target still runs alone, and the lock keeps sign-off runs started by hand apart.
OWN_CHECKS = scan_shift:check-scan xprop:check-xprop cells:check-cells clock_tree:check-clock
SIGNOFF_OUT = $(BUILD_DIR)/signoff
SIGNOFF_JOBS_reva = 7
SIGNOFF_JOBS_flag = 7
SIGNOFF_JOBS_revb = 11
SIGNOFF_RUN = flock $(BUILD_DIR)/signoff.lock signoff run

signoff:
	$(MAKE) -j 3 --output-sync=target $(KEEP_OLD) AFTER_FLAG=signoff-reva AFTER_REVB=signoff-flag \
	    AFTER_CHECKS_A=$(BUILD_DIR)/eco_skip.odb AFTER_CHECKS_B=checks-reva AFTER_XOR=checks-revb \
	    signoff-reva signoff-flag signoff-revb checks-reva checks-revb xor-flag xor-revb

signoff-reva: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
	@mkdir -p $(LOGS)
	$(SIGNOFF_RUN) -j $(SIGNOFF_JOBS_reva) signoff/$(DESIGN).toml -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT)/$(DESIGN) \
	    $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1 || { cat $(LOGS)/signoff.log; exit 1; }
	@cat $(LOGS)/signoff.log

# Revision A with change 2 alone.
signoff-flag: $(BUILD_DIR)/eco_flag.odb $(BUILD_DIR)/eco_flag.gds $(BUILD_DIR)/synth_flag/synth.v | $(AFTER_FLAG)
	@mkdir -p $(LOGS)
	$(SIGNOFF_RUN) -j $(SIGNOFF_JOBS_flag) signoff/$(DESIGN)_flag.toml -D build=$(BUILD_DIR) \
	    --out $(SIGNOFF_OUT)/$(DESIGN)_flag $(SIGNOFF_ARGS) > $(LOGS)/signoff_flag.log 2>&1 \
	    || { cat $(LOGS)/signoff_flag.log; exit 1; }
	@cat $(LOGS)/signoff_flag.log

signoff-revb: $(BUILD_DIR)/eco_skip.odb $(BUILD_DIR)/eco_skip.gds $(BUILD_DIR)/synth_revb/synth.v \
    $(BUILD_DIR)/rtl_revb/design.json | $(AFTER_REVB)
	@mkdir -p $(LOGS)
	$(SIGNOFF_RUN) -j $(SIGNOFF_JOBS_revb) signoff/$(DESIGN)_revb.toml -D build=$(BUILD_DIR) \
	    --out $(SIGNOFF_OUT)/$(DESIGN)_revb $(SIGNOFF_ARGS) > $(LOGS)/signoff_revb.log 2>&1 \
	    || { cat $(LOGS)/signoff_revb.log; exit 1; }
	@cat $(LOGS)/signoff_revb.log

# Each revision's views, own checks and read-back.
checks-reva: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds | $(AFTER_CHECKS_A)
	@mkdir -p $(LOGS)
	@status=0; \
	$(MAKE) $(KEEP_OLD) views VIEWS_JOBS=3 || status=1; \
	CLOCK_CHECK_DB=$(BUILD_DIR)/final.odb CLOCK_SPEF_SLOW=$(BUILD_DIR)/views/$(DESIGN)_SS.spef \
	    CLOCK_SPEF_FAST=$(BUILD_DIR)/views/$(DESIGN)_FF.spef CLOCK_SPEF_TYPICAL=$(BUILD_DIR)/views/$(DESIGN)_TT.spef \
	    OLD_FILES="$(OLD_FILES)" python3 scripts/own_checks.py $(BUILD_DIR)/own_checks $(OWN_CHECKS) || status=1; \
	$(MAKE) $(KEEP_OLD) check-views || status=1; \
	exit $$status

REVB_VIEW_DIR = $(BUILD_DIR)/views_revb
REVB_CHECKS_ENV = SCAN_DB=$(BUILD_DIR)/eco_skip.odb CELLS_DB=$(BUILD_DIR)/eco_skip.odb \
    XPROP_DESIGN=$(BUILD_DIR)/rtl_revb/design.json CHECKS=$(BUILD_DIR)/checks_revb LOGS=$(BUILD_DIR)/logs/revb \
    CLOCK_REPORTS=$(BUILD_DIR)/reports/revb CLOCK_CHECK_DB=$(BUILD_DIR)/eco_skip.odb \
    CLOCK_SPEF_SLOW=$(REVB_VIEW_DIR)/$(DESIGN)_SS.spef CLOCK_SPEF_FAST=$(REVB_VIEW_DIR)/$(DESIGN)_FF.spef \
    CLOCK_SPEF_TYPICAL=$(REVB_VIEW_DIR)/$(DESIGN)_TT.spef

checks-revb: $(BUILD_DIR)/eco_skip.odb $(BUILD_DIR)/eco_skip.gds $(BUILD_DIR)/rtl_revb/design.json | $(AFTER_CHECKS_B)
	@mkdir -p $(LOGS)/revb
	@status=0; \
	$(MAKE) $(KEEP_OLD) views-revb VIEWS_JOBS=3 || status=1; \
	$(REVB_CHECKS_ENV) OLD_FILES="$(OLD_FILES)" python3 scripts/own_checks.py $(BUILD_DIR)/own_checks_revb $(OWN_CHECKS) || status=1; \
	$(MAKE) $(KEEP_OLD) check-views-revb || status=1; \
	exit $$status

# Each respin GDS against revision A's, and the XOR's bad case.
xor-flag: $(BUILD_DIR)/final.gds $(BUILD_DIR)/eco_flag.gds | $(AFTER_XOR)
	$(MAKE) $(KEEP_OLD) check-xor REVB=$(BUILD_DIR)/eco_flag.gds XOR_LOG=$(LOGS)/check_xor_flag.log

xor-revb: $(BUILD_DIR)/final.gds $(BUILD_DIR)/eco_skip.gds | $(AFTER_XOR)
	@status=0; \
	$(MAKE) $(KEEP_OLD) check-xor XOR_LOG=$(LOGS)/check_xor_revb.log || status=1; \
	$(MAKE) $(KEEP_OLD) check-xor-bad || status=1; \
	exit $$status

.PHONY: signoff-reva signoff-flag signoff-revb checks-reva checks-revb xor-flag xor-revb

EARLY_OUT ?= build/signoff-early

early: $(CHECK_DB)
	signoff run signoff/$(LEVEL).toml --early $(CHECK_DB) --out $(EARLY_OUT)

# STAGE KEYS
# Every stage key that make computes now against the stamps of the build folder, for instance one that an
# earlier release built. A differing or missing stamp fails.
STAGE_KEY_TARGETS ?= $(BUILD_DIR)/final.gds $(BUILD_DIR)/eco_flag.gds $(BUILD_DIR)/eco_skip.gds synth-flag synth-revb

stage-keys:
	python3 scripts/stage_keys.py $(STAGE_KEY_TARGETS)

# POWER SOURCES
# Regenerate after a change of the grid or the outline, and commit the result.
POWER_SOURCES_TCL ?= flow/power_sources.tcl

power-sources: $(BUILD_DIR)/floorplan.odb
	$(OPENROAD) $(POWER_SOURCES_TCL) 2>&1 | tee $(LOGS)/power_sources.log

# PICTURE
PLACED_PICTURE ?= runs/placed.png

picture: $(BUILD_DIR)/placed.odb
	PICTURE_DB=$(BUILD_DIR)/placed.odb PICTURE_BOXES=$(BUILD_DIR)/placed.boxes $(OPENROAD) flow/picture.tcl 2>&1 \
	    | tee $(LOGS)/picture.log
	PICTURE_BOXES=$(BUILD_DIR)/placed.boxes PICTURE=$(PLACED_PICTURE) klayout -zz -r flow/picture.py 2>&1 \
	    | tee -a $(LOGS)/picture.log

ROUTED_PICTURE ?= runs/routed.png

picture-routed: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
	PICTURE_DB=$(BUILD_DIR)/final.odb PICTURE_BOXES=$(BUILD_DIR)/final.boxes $(OPENROAD) flow/picture.tcl 2>&1 \
	    | tee $(LOGS)/picture.log
	PICTURE_BOXES=$(BUILD_DIR)/final.boxes PICTURE_GDS=$(BUILD_DIR)/final.gds PICTURE_DBU=$$(head -1 $(BUILD_DIR)/final.boxes | cut -d' ' -f6) PICTURE=$(ROUTED_PICTURE) \
	    klayout -zz -r flow/picture.py 2>&1 | tee -a $(LOGS)/picture.log

# CI
# The checks read the legalized database: cells of a global placement still overlap the SRAM halos.
# The bench, coverage and mutants on the RTL. A failure not in the pending list stops here. Four jobs,
# because one mutant's equivalence proof runs near its time limit and fails more often when the machine is full.
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 \
	    --out build/signoff-function

# The 1.2 GHz grade's lock, design and bench checks on its RTL copy (GRADE=1200).
function-grade: $(DESIGN_JSON)
	signoff run signoff/$(LEVEL).toml --only lock,design,bench -j 4 --out build/signoff-function-1200

# The compact derivative's lock, design and bench checks on its RTL copy (DERIVATIVE=compact).
function-compact: $(DESIGN_JSON)
	signoff run signoff/$(LEVEL).toml --only lock,design,bench -j 4 --out build/signoff-function-compact

# BENCH SEEDS
# Every bench run of the three configurations at bench seeds 1 to 8, at the committed clk_core period and at the
# 1.2 GHz grade's. The sign-off command builds each bench at the committed period, and scripts/bench_seeds.py runs
# it again with +seed and +period_ns. The bad case adds a run of an unknown test, which must fail.
BENCH_SEEDS = 1 2 3 4 5 6 7 8
BENCH_PERIODS = 0.941176 0.833333
BENCH_SEEDS_OUT = build/bench-seeds

bench-seeds: $(BUILD_DIR)/rtl_flag/design.json $(BUILD_DIR)/rtl_revb/design.json
	@mkdir -p $(BENCH_SEEDS_OUT)
	@status=0; \
	for config in $(DESIGN) $(DESIGN)_flag $(DESIGN)_revb; do \
	    case $$config in \
	        *_flag) design=$(BUILD_DIR)/rtl_flag/design.json ;; \
	        *_revb) design=$(BUILD_DIR)/rtl_revb/design.json ;; \
	        *) design=design.json ;; \
	    esac; \
	    signoff run signoff/$$config.toml -D build=$(BUILD_DIR) --only design,bench -j 4 \
	        --out $(BENCH_SEEDS_OUT)/$$config/signoff > $(BENCH_SEEDS_OUT)/$$config-build.log 2>&1 || status=1; \
	    tail -1 $(BENCH_SEEDS_OUT)/$$config-build.log; \
	    python3 scripts/bench_seeds.py --bench $(BENCH_SEEDS_OUT)/$$config/signoff/bench/obj/bench \
	        --design $$design --out $(BENCH_SEEDS_OUT)/$$config/runs \
	        --seeds "$(BENCH_SEEDS)" --periods "$(BENCH_PERIODS)" --jobs 4 > $(BENCH_SEEDS_OUT)/$$config.txt || status=1; \
	    grep -v "^bench_seeds: pass" $(BENCH_SEEDS_OUT)/$$config.txt | sed "s/^/$$config: /"; \
	done; \
	exit $$status

bench-seeds-bad:
	@mkdir -p $(BENCH_SEEDS_OUT)
	signoff run signoff/$(DESIGN).toml --only design,bench -j 4 --out $(BENCH_SEEDS_OUT)/bad/signoff > /dev/null
	@python3 scripts/bench_seeds.py --bench $(BENCH_SEEDS_OUT)/bad/signoff/bench/obj/bench --design design.json \
	    --out $(BENCH_SEEDS_OUT)/bad/runs --seeds 1 --periods 0.941176 --extra +test=unknown \
	    > $(BENCH_SEEDS_OUT)/bad.txt 2>&1 && { echo "bench-seeds-bad: an unknown test passed"; exit 1; }; \
	grep "^bench_seeds: FAIL test=unknown,seed=1,period=0.941176: BENCH FAIL: unknown test unknown" $(BENCH_SEEDS_OUT)/bad.txt

.PHONY: bench-seeds bench-seeds-bad

# The function checks (4 jobs) and the flow to placement (8 threads) run side by side.
ci:
	$(MAKE) -j 2 --output-sync=recurse ci-function ci-layout

ci-function:
	$(MAKE) function
	$(MAKE) GRADE=1200 function-grade
	$(MAKE) GRADE=1200 NUM_CORES=4 early CHECK_DB=build/norris_dpda_1200/synth.v EARLY_OUT=build/signoff-early-1200
	$(MAKE) DERIVATIVE=compact function-compact
	$(MAKE) DERIVATIVE=compact NUM_CORES=4 early CHECK_DB=build/norris_dpda_compact/synth.v \
	    EARLY_OUT=build/signoff-early-compact
	$(MAKE) check-xprop
	$(MAKE) check-xprop-bad
	$(MAKE) check-cells-bad
	$(MAKE) check-floorplan-bad
	$(MAKE) check-floorplan-bad-compact
	$(MAKE) check-respin-names-bad

ci-layout:
	$(MAKE) NUM_CORES=8 place
	$(MAKE) NUM_CORES=8 check-floorplan
	$(MAKE) NUM_CORES=8 early
# CONGESTION MAP
# The router's heat map of a placed (RUDY) or globally routed (CONGESTION_KIND=routing) database, drawn under the
# SRAM outlines, with a summary by band. The heat maps take the design only in a GUI session, so the script runs
# in an offscreen one, which still ends with the script's status.
CONGESTION_DB ?= $(BUILD_DIR)/placed.odb
CONGESTION_KIND ?= placement
CONGESTION_PICTURE ?= $(BUILD_DIR)/reports/congestion.png
CONGESTION_CSV = $(BUILD_DIR)/reports/congestion_$(CONGESTION_KIND).csv

congestion-map:
	@mkdir -p $(BUILD_DIR)/reports
	PICTURE_DB=$(CONGESTION_DB) PICTURE_BOXES=$(BUILD_DIR)/reports/congestion.boxes $(OPENROAD) flow/picture.tcl \
	    > $(BUILD_DIR)/reports/congestion_map.log 2>&1 || { cat $(BUILD_DIR)/reports/congestion_map.log; exit 1; }
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_KIND=$(CONGESTION_KIND) CONGESTION_CSV=$(CONGESTION_CSV) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_settings -gui scripts/congestion_map.tcl 2>&1 \
	    | tee -a $(BUILD_DIR)/reports/congestion_map.log | grep -E "congestion_map|ERROR"
	CONGESTION_CSV=$(CONGESTION_CSV) PICTURE_BOXES=$(BUILD_DIR)/reports/congestion.boxes \
	    CONGESTION_PICTURE=$(CONGESTION_PICTURE) klayout -zz -r scripts/congestion_map.py

.PHONY: congestion-map

include flow/views.mk
include flow/checks.mk

# REVISION B
# The respin's RTL is revision A's with the patches in eco/ applied to a copy under the build folder: the
# overflow flag alone (flag), then the skip of the capture's ends on top of it (revb). Each copy is
# synthesized with the same script as revision A. Both first take eco/copies.patch, so that the basis store's
# write stage reads the merge copies that revision A's netlist reads for merge_term[3].
ECO_PATCHES_flag = eco/copies.patch eco/flag.patch
ECO_PATCHES_revb = eco/copies.patch eco/flag.patch eco/skip.patch

# Each copy's bench runs revision A's tests and the overflow test with its own revision's outcomes.
BENCH_REVISION_flag = flag
BENCH_REVISION_revb = B

# Like revision A's stages, each copy, netlist and ECO database is redone when its stamp changes.
$(STAMPS)/rtl_flag $(STAMPS)/rtl_revb: $(STAMPS)/rtl_%: FORCE
	@flow/stamp.sh $@ "$(ECO_PATCHES_$*) $(BENCH_REVISION_$*)" design.json $(RTL_FILES) $(ECO_PATCHES_$*)

$(BUILD_DIR)/rtl_flag/design.json $(BUILD_DIR)/rtl_revb/design.json: $(BUILD_DIR)/rtl_%/design.json: $(STAMPS)/rtl_%
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	for patch in $(ECO_PATCHES_$*); do patch -d $(@D) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    d["files"] = [sys.argv[1] + "/" + f if f.startswith("rtl/") else f for f in d["files"]]; \
	    json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(@D)
	python3 -c 'import json, sys; path = sys.argv[1] + "/design.json"; d = json.load(open(path)); \
	    d["bench"]["plusargs"] = [run + " +revision=" + sys.argv[2] for run in d["bench"]["plusargs"] + ["+test=overflow"]]; \
	    json.dump(d, open(path, "w"), indent=2)' $(@D) $(BENCH_REVISION_$*)

# The equivalence check pairs registers by name, and Yosys numbers the few registers that it makes itself, so
# each patched netlist takes revision A's names for those (scripts/respin_names.py).
$(STAMPS)/synth_flag $(STAMPS)/synth_revb: $(STAMPS)/synth_%: FORCE $(BUILD_DIR)/rtl_%/design.json $(BUILD_DIR)/synth.v
	@flow/stamp.sh $@ "$(call settings,ASAP7_USE_VT)" $(STAMPS)/rtl_$* $(STAMPS)/synth $(wildcard flow/synth*) \
	    scripts/respin_names.py

$(BUILD_DIR)/synth_flag/synth.v $(BUILD_DIR)/synth_revb/synth.v: $(BUILD_DIR)/synth_%/synth.v: $(STAMPS)/synth_%
	@mkdir -p $(LOGS) $(@D)
	DESIGN_JSON=$(BUILD_DIR)/rtl_$*/design.json SYNTH_OUTPUT_DIR=$(@D) SYNTH_THREADS=$(NUM_CORES) \
	    yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth_$*.log > /dev/null
	mv $@ $(@D)/synth_numbered.v
	python3 scripts/respin_names.py $(BUILD_DIR)/synth.v $(@D)/synth_numbered.v $@ | tee -a $(LOGS)/synth_$*.log
	@tail -8 $(@D)/synth_stat.txt

# The bad case's numbered register reads the port where revision A's reads a register, so it has no partner.
check-respin-names-bad:
	@mkdir -p $(LOGS)
	@python3 scripts/respin_names.py tests/cases/respin_names_bad/reference.v tests/cases/respin_names_bad/patched.v \
	    $(LOGS)/respin_names_bad.v > $(LOGS)/check_respin_names_bad.log 2>&1 \
	    && { echo "check-respin-names-bad: the renaming passed a register without a partner"; exit 1; }; \
	diff <(sed -n 's/^respin_names: FAIL //p' $(LOGS)/check_respin_names_bad.log) tests/cases/respin_names_bad/expected.txt \
	    && echo "respin_names_bad: failed as expected"

synth-flag: $(BUILD_DIR)/synth_flag/synth.v
synth-revb: $(BUILD_DIR)/synth_revb/synth.v

# The respin's changes rewire spare cells of revision A's final database and route only the nets that they touch.
# Change 2 (the flag) comes first, so that its database is a complete revision if change 1 is dropped.
RESPIN_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENT ROUTE_END_ITERATION \
    EXTRACT_CUT_RESISTANCE FLOW_SDC NUM_CORES

$(STAMPS)/eco_flag: FORCE $(BUILD_DIR)/final.odb
	@flow/stamp.sh $@ "$(call settings,$(RESPIN_SETTINGS))" $(STAMPS)/final flow/eco_flag.tcl flow/eco_common.tcl

$(STAMPS)/eco_skip: FORCE $(BUILD_DIR)/eco_flag.odb
	@flow/stamp.sh $@ "$(call settings,$(RESPIN_SETTINGS))" $(STAMPS)/eco_flag flow/eco_skip.tcl flow/eco_common.tcl

$(BUILD_DIR)/eco_flag.odb: $(STAMPS)/eco_flag
$(BUILD_DIR)/eco_skip.odb: $(STAMPS)/eco_skip
$(BUILD_DIR)/eco_flag.odb $(BUILD_DIR)/eco_skip.odb:
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(OPENROAD) flow/$(basename $(notdir $@)).tcl 2>&1 | tee $(LOGS)/$(basename $(notdir $@)).log
	@cat $(BUILD_DIR)/reports/$(basename $(notdir $@)).rpt

eco-flag: $(BUILD_DIR)/eco_flag.odb
eco-skip: $(BUILD_DIR)/eco_skip.odb

.PHONY: synth-flag synth-revb eco-flag eco-skip check-respin-names-bad

# GDS XOR
# Revision B keeps every layer of revision A below M1. The bad case moves one logic cell of revision A by one
# site of the kit's rows (asap7sc7p5t, 0.054 um), which the comparison must find on a layer below M1.
REVA ?= $(BUILD_DIR)/final.gds
REVB ?= $(BUILD_DIR)/eco_skip.gds
XOR_LAYERS  = $(PLATFORM_DIR)/KLayout/asap7.lyp
XOR_SITE_UM = 0.054

XOR_LOG ?= $(LOGS)/check_xor.log

check-xor: $(REVA) $(REVB)
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) scripts/gds_xor.py compare --reference $(REVA) --revised $(REVB) --layer-properties $(XOR_LAYERS) \
	    2>&1 | tee $(XOR_LOG)

check-xor-bad: $(REVA)
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) scripts/gds_xor.py move-one --input $(REVA) --out $(BUILD_DIR)/xor_bad.gds --step-um $(XOR_SITE_UM)
	@$(PYTHON_EXE) scripts/gds_xor.py compare --reference $(REVA) --revised $(BUILD_DIR)/xor_bad.gds \
	    --layer-properties $(XOR_LAYERS) > $(LOGS)/check_xor_bad.log 2>&1 \
	    && { echo "check-xor-bad: the comparison passed a moved cell"; exit 1; }; \
	grep "gds_xor: FAIL layer" $(LOGS)/check_xor_bad.log
	rm -f $(BUILD_DIR)/xor_bad.gds

.PHONY: check-xor check-xor-bad

# 1.2 GHZ GRADE
# The grade runs the same stages with its own settings (flow/grade_1200/config.mk) in its own build folder:
# make GRADE=1200 place, or make grade-place from here. Its RTL is revision B's patched copy of rtl/, with
# clk_core at the grade's period in the copy's design file.
# The compact derivative's copy is made by the same rule from its own settings (DERIVATIVE=compact).
RTL_COPY_SETTINGS ?= GRADE_PATCHES GRADE_PERIOD_NS GRADE_REVISION
RTL_COPY_PATCHES  ?= $(GRADE_PATCHES)
RTL_COPY_PERIOD   ?= $(GRADE_PERIOD_NS)
RTL_COPY_REVISION ?= $(GRADE_REVISION)
RTL_COPY_CONFIG   ?= flow/grade_1200/config.mk
RTL_COPY_SDC      ?= flow/grade_1200/func.sdc flow/grade_1200/shift.sdc

$(STAMPS)/rtl: FORCE
	@flow/stamp.sh $@ "$(call settings,$(RTL_COPY_SETTINGS))" design.json $(RTL_FILES) \
	    $(RTL_COPY_PATCHES) scripts/grade_design.py

$(BUILD_DIR)/rtl/design.json: $(STAMPS)/rtl
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	for patch in $(RTL_COPY_PATCHES); do patch -d $(@D) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/grade_design.py design.json $(@D) --period-ns $(RTL_COPY_PERIOD) --revision $(RTL_COPY_REVISION) \
	    --config $(RTL_COPY_CONFIG) --sdc $(RTL_COPY_SDC)

grade-%:
	$(MAKE) GRADE=1200 $*

.PHONY: grade-%

# The grade's sign-off, and the compact derivative's: the flow to GDS at NUM_CORES threads, then the sign-off run
# at 11 cores beside the views, the own checks and the read-back, which take at most 4.
GRADE_OWN_CHECKS = $(OWN_CHECKS) floorplan:check-floorplan
GRADE_SIGNOFF_JOBS = 11

signoff-1200:
	$(MAKE) GRADE=1200 final gds
	$(MAKE) GRADE=1200 -j 2 --output-sync=target grade-signoff-run grade-checks

signoff-compact:
	$(MAKE) DERIVATIVE=compact final gds
	$(MAKE) DERIVATIVE=compact -j 2 --output-sync=target grade-signoff-run grade-checks

grade-signoff-run:
	@mkdir -p $(LOGS)
	signoff run -j $(GRADE_SIGNOFF_JOBS) signoff/$(LEVEL).toml --out $(BUILD_DIR)/signoff/$(LEVEL) $(SIGNOFF_ARGS) \
	    > $(LOGS)/signoff.log 2>&1 || { cat $(LOGS)/signoff.log; exit 1; }
	@cat $(LOGS)/signoff.log

grade-checks:
	@mkdir -p $(LOGS)
	@status=0; \
	$(MAKE) views VIEWS_JOBS=3 || status=1; \
	CLOCK_CHECK_DB=$(BUILD_DIR)/final.odb CLOCK_SPEF_SLOW=$(VIEWS)/$(DESIGN)_SS.spef \
	    CLOCK_SPEF_FAST=$(VIEWS)/$(DESIGN)_FF.spef CLOCK_SPEF_TYPICAL=$(VIEWS)/$(DESIGN)_TT.spef \
	    XPROP_DESIGN=$(DESIGN_JSON) python3 scripts/own_checks.py $(BUILD_DIR)/own_checks $(GRADE_OWN_CHECKS) || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

.PHONY: signoff-1200 signoff-compact grade-signoff-run grade-checks

# COMPACT DERIVATIVE
# The derivative runs the same stages with its own settings (flow/compact/config.mk) and its own floorplan and
# tree stage scripts in its own build folder: make DERIVATIVE=compact place, or make compact-place from here.
# Its RTL is revision B's patched copy of rtl/, with clk_core at revision A's period in the copy's design file.
compact-%:
	$(MAKE) DERIVATIVE=compact $*

.PHONY: compact-%
