FINAL_DB   ?= $(BUILD_DIR)/final.odb
VIEWS_WORK ?= build/views
VIEWS      = $(BUILD_DIR)/views
PYTHON_EXE ?= python3
CORNERS    = SS TT FF

.PHONY: gds views

# GDS
# No SRAM of the kit has a GDS layout (fakeregfile_128x64, fakeram7_256x256 and fakeram_256x128 alike), so each
# stays an empty cell, as the flow does with GDS_ALLOW_EMPTY. Their pins and blockages are in their LEF views.
VT_TAGS       = $(sort $(patsubst %VT,%,$(ASAP7_USE_VT) $(CLOCK_VT)))
CELL_LEFS     = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS      = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
SRAM_LEFS     = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
SRAM_GDS      = $(wildcard $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/gds/$(master).gds))
GDS_ALLOW_EMPTY = fake.*

$(BUILD_DIR)/final.gds: $(FINAL_DB) flow/gds.tcl flow/gds.py
	@mkdir -p $(VIEWS_WORK)/logs
	FINAL_DB=$(FINAL_DB) GDS_DEF=$(VIEWS_WORK)/final.def GDS_COUNTS=$(VIEWS_WORK)/final.counts \
	    $(OPENROAD) flow/gds.tcl 2>&1 | tee $(VIEWS_WORK)/logs/gds_def.log
	$(PYTHON_EXE) flow/gds.py --def $(VIEWS_WORK)/final.def --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) \
	    --gds $(CELL_GDS) $(SRAM_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --counts $(VIEWS_WORK)/final.counts --out $@ 2>&1 | tee $(VIEWS_WORK)/logs/gds.log

gds: $(BUILD_DIR)/final.gds

# The respin's GDS, one for each ECO database, by the same two steps as revision A's.
$(BUILD_DIR)/eco_flag.gds $(BUILD_DIR)/eco_skip.gds: $(BUILD_DIR)/%.gds: $(BUILD_DIR)/%.odb flow/gds.tcl flow/gds.py
	@mkdir -p $(VIEWS_WORK)/logs
	FINAL_DB=$< GDS_DEF=$(VIEWS_WORK)/$*.def GDS_COUNTS=$(VIEWS_WORK)/$*.counts \
	    $(OPENROAD) flow/gds.tcl 2>&1 | tee $(VIEWS_WORK)/logs/gds_def_$*.log
	$(PYTHON_EXE) flow/gds.py --def $(VIEWS_WORK)/$*.def --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) \
	    --gds $(CELL_GDS) $(SRAM_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --counts $(VIEWS_WORK)/$*.counts --out $@ 2>&1 | tee $(VIEWS_WORK)/logs/gds_$*.log

gds-flag: $(BUILD_DIR)/eco_flag.gds
gds-revb: $(BUILD_DIR)/eco_skip.gds

.PHONY: gds-flag gds-revb

# VIEWS
# The timing models are written from the functional constraints without set_driving_cell, because
# write_timing_model counts the input driver into every arc, and the top adds its own.
$(VIEWS_WORK)/func_model.sdc: flow/constraints/func.sdc flow/constraints/interfaces.sdc
	@mkdir -p $(dir $@)
	grep -q '^source .*interfaces\.sdc' flow/constraints/func.sdc
	grep -q '^set_driving_cell' flow/constraints/interfaces.sdc
	sed -e '/^source .*interfaces\.sdc/{r flow/constraints/interfaces.sdc' -e 'd}' flow/constraints/func.sdc \
	    | grep -v '^set_driving_cell' > $@
	! grep -q 'set_driving_cell\|interfaces\.sdc' $@

VIEWS_ENV = VIEWS_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS) VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v $(VIEWS)/$(DESIGN).lef &: $(FINAL_DB) flow/views.tcl
	@mkdir -p $(VIEWS_WORK)/logs
	$(VIEWS_ENV) VIEWS_STEP=netlist $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_WORK)/logs/views_netlist.log

# Extraction and the timing model share one session a corner.
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef &: $(FINAL_DB) $(VIEWS_WORK)/func_model.sdc flow/views.tcl
	@mkdir -p $(VIEWS_WORK)/logs
	$(VIEWS_ENV) VIEWS_STEP=corner VIEWS_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 \
	    | tee $(VIEWS_WORK)/logs/views_$*.log

$(VIEWS)/%.sdc: flow/constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

VIEW_FILES = $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v $(VIEWS)/$(DESIGN).lef \
    $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
    $(VIEWS)/func.sdc $(VIEWS)/shift.sdc $(VIEWS)/interfaces.sdc

# Four sessions at a time, one thread each.
views:
	$(MAKE) -j 4 $(VIEW_FILES)
