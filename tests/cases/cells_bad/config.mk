# Settings of the bad cell case. Faults: SLVT share over the limit, no spare cells.
export PLATFORM_DIR      = $(FLOW_HOME)/platforms/asap7
export ASAP7_USE_VT      = LVT SLVT
export SRAM_MASTERS      =
export SPARE_AREA_LIMIT  = 3.0
export SPARE_REACH       = 40.0
