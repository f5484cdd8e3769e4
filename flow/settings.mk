# ============================================================================
# settings.mk : flow settings by stage
# ============================================================================

export DESIGN_NAME            := climate_tfe
export PLATFORM_DIR           ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export FLOW_THREADS           ?= 8

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
export TECH_LEF               := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF                 := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_CELLS             := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_LEFS              := $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
# The SRAM views state a max_capacitance of 6.4e-14 pF on A_DOUT, a value in
# farads, which stops repair. The flow reads run-time copies with 0.064 pF.
export KIT_DIR                =  $(BUILD_DIR)/kit
export SRAM_SLOW_LIBS         =  $(foreach cell,$(SRAM_CELLS),$(KIT_DIR)/$(cell)_slow_1p08V_125C.lib)
export SRAM_FAST_LIBS         =  $(foreach cell,$(SRAM_CELLS),$(KIT_DIR)/$(cell)_fast_1p32V_m55C.lib)
export SLOW_LIBS              =  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
export FAST_LIBS              =  $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
export RC_TCL                 := $(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CLOCK_PERIOD           := 9.645
# The delay-oriented mapping script; the stock one left logic about 1 ns slow
export ABC_SCRIPT             := +strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c
export ABC_DRIVER             := sg13g2_buf_4
export ABC_LOAD_FF            := 6.0
export SYNTH_DONT_USE         := $(SRAM_CELLS) sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp \
                                 sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
export TIE_HI                 := sg13g2_tiehi L_HI
export TIE_LO                 := sg13g2_tielo L_LO

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Frozen outline, first derived at 52% from the synthesised area with scan
# and growth, 3:2, on the site and row grid
export DIE_AREA               := 0 0 3354.24 2245.32
export CORE_AREA              := 10.08 11.34 3344.16 2233.98
export CORE_UTILIZATION       := 0.52
export CORE_ASPECT            := 1.5
# Scan is added exactly from the flop count; this covers the tree and repair
export GROWTH_ALLOWANCE       := 0.15
export MACRO_SPACING          := 60
export MACRO_HALO             := 10
export NORTH_BAND             := 360
export MIN_SOUTH_BAND         := 100
export PLACE_SITE             := CoreSite
export MIN_ROUTING_LAYER      := Metal1
export MAX_ROUTING_LAYER      := Metal5
export PIN_LAYER_HORIZONTAL   := Metal3
export PIN_LAYER_VERTICAL     := Metal2
export TRACK_PITCH_X          := 0.48
export TRACK_PITCH_Y          := 0.42

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_RAIL_WIDTH         := 0.44
export PDN_TM1_WIDTH          := 2.2
export PDN_TM1_PITCH          := 37.8
export PDN_TM1_OFFSET         := 5.0
export PDN_SRAM_M5_WIDTH      := 2.2
export PDN_SRAM_M5_PITCH      := 30.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_CORE_CHAINS       := 16
export SCAN_RING_CHAINS       := 1
export SCAN_MAX_LENGTH        := 800

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          := 0.6
export ASYNC_INPUTS           := core_rst_n ring_rst_n
export PORT_BUFFER            := sg13g2_buf_4
export GPL_TIMING_DRIVEN      := 1
export GPL_ROUTABILITY_DRIVEN := 1
export SETUP_SLACK_MARGIN     := 0.1
export HOLD_SLACK_MARGIN      := 0.05
# Hold repair may use buffers and sg13g2_dlygate4sd3_1 only, the one delay
# cell that the late kit keeps
export PLACE_DONT_USE         := $(SYNTH_DONT_USE) sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
export TNS_END_PERCENT        := 100
export BUFFER_CHAIN_LIMIT     := 4
