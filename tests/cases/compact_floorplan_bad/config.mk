# Settings of the compact derivative's bad floorplan case.
export PLATFORM_DIR      = $(FLOW_HOME)/platforms/asap7
export ASAP7_USE_VT      = LVT
export SRAM_MASTERS      = fakeregfile_128x64 fakeram7_256x256 fakeram_256x128
export SRAM_ROLES        = bank0_lo bank0_lo bank0_hi bank0_hi bank1_lo bank1_lo bank1_hi bank1_hi \
                           gram_ram gram_ram ref_ram0 ref_ram0 ref_ram1 ref_ram1 ref_ram2 ref_ram2 \
                           ref_ram3 ref_ram3 obs_ram0 obs_ram0 obs_ram1 obs_ram1
export CORE_UTILIZATION  = 60
export MACRO_HALO        = 1.08
export MIN_CLEAR_ROW     = 14.0
export MAX_ROUTING_LAYER = M7
export PIN_PITCH_WEST    = 0.288
export PIN_PITCH_NORTH   = 1.008
