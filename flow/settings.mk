# Flow settings

# Design
export DESIGN_NAME = agartala_tmr
export DESIGN_JSON ?= design.json
# A full build runs one stage at a time, so each takes all but one core
export THREADS = 14

# Kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export MACRO_NAMES = fakeram7_64x256 fakeregfile_128x64
export MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

# Threshold voltages, the first one for flops, clock buffers, taps and ties
export VT_TAGS = L R SL
export CELL_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
cell_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export SLOW_LIBS = $(call cell_libs,SS)
export FAST_LIBS = $(call cell_libs,FF)

# Synthesis
export SYNTH_PERIOD_PS = 842
export SYNTH_FLOP_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export SYNTH_FLOP = DFFHQNx1_ASAP7_75t_L
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFLQ* DHL* DLL*
export SYNTH_TIE_HIGH = TIEHIx1_ASAP7_75t_L H
export SYNTH_TIE_LOW = TIELOx1_ASAP7_75t_L L
export SYNTH_BUFFER = BUFx2_ASAP7_75t_L A Y
export SYNTH_DRIVER = BUFx2_ASAP7_75t_L
export SYNTH_LOAD_FF = 3.9
export SLVT_MAX_PCT = 35

# Floorplan
export DIE_WIDTH = 282
export DIE_HEIGHT = 188
export CORE_MARGIN = 3
export TARGET_UTILIZATION = 52
export UTILIZATION_TOLERANCE = 3
export SITE = asap7sc7p5t
export MACRO_CHANNEL = 20
export BAND_MEMORY_GAP = 1
export MACRO_HALO = 2
export EDGE_MEMORY_OFFSET = 25
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export SCAN_FLOP = SDFHx1_ASAP7_75t
export SCAN_FLOP_PATTERN = SDFH*_ASAP7_75t_*

# Power grid
export BUMP_PITCH = 50
export BUMP_VDD_OFFSET = 25
export BUMP_VSS_OFFSET = 50
export BUMP_PAD = 16
# One strap of each rail centred on every bump of that rail, and three under each pad (50/9 um a pair)
export STRAP_M9_WIDTH = 1.75
export STRAP_M9_PITCH = 5.555556
export STRAP_M8_WIDTH = 2.0
export STRAP_M8_PITCH = 6.25
export STRAP_M7_WIDTH = 0.544
export STRAP_M7_PITCH = 10.8
export STRAP_M5_MEMORY_PITCH = 1.08
export STRAP_REGISTER_FILE_PITCH = 2.16
export CUT_PITCH_M6_M7 = 0.34 0.08
export CUT_PITCH_M8_M9 = 0.114
export BUMP_FILE = flow/bumps.csv

# Placement
export PLACE_DENSITY = 0.60
export PLACE_REPAIR_TIMING = 1
export SLVT_RECOVER_SLACK_PS = 40
export SCAN_CHAINS = 16
export MAX_SIGNAL_LAYER = M7

# Repair after placement
export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export HOLD_BUFFER_PATTERN = HB*xp67_ASAP7*
export HOLD_MARGIN_PS = 15
export REPAIR_TNS_PERCENT = 25

# Clock tree
export CTS_PORT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
# BUFx16f took 39 ps off the latest clock arrival at SS and 20 ps off the skew against BUFx12 (cts-2)
export CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20
export CTS_MACRO_BUFFER = BUFx12_ASAP7_75t_L
export CTS_MACRO_PIN_BUFFER = BUFx4_ASAP7_75t_L
export CTS_MACRO_BUFFER_PS = 60
# Clock the memories 40 ps after the registers that drive them. Their read data is registered at once and
# keeps 110 ps of slack at SS (grt-13, placement parasitics), while the address paths into the band memories
# missed by up to 61 ps at global route with the memories 40 ps ahead (grt-12).
export CTS_MACRO_LEAD_PS = -40
export CTS_MACRO_TAP_DISTANCE = 250
export CTS_WIRE_PS_PER_UM = 0.25
export CTS_GATE_TAP_DISTANCE = 60
export SCAN_ENABLE_BIN = 12
export SCAN_ENABLE_LEAF = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_BRANCH = BUFx12_ASAP7_75t_L

# Routing
export GRT_LAYER_ADJUSTMENTS = M2 0.35 M3 0.2 M4 0.05 M5 0.05 M6 0.05 M7 0.05
export GRT_ITERATIONS = 30
export GRT_WIRE_CAP_SCALE = 1.2
export GRT_WIRE_RES_SCALE = 1.1
export GRT_HOLD_MARGIN_PS = 5
export GRT_REPAIR_TNS_PERCENT = 100
# Detailed routing runs alone in a full build and is bound by its three passes over the whole die (about 4.5
# CPU hours each in drt-4), so it takes all but one core
export THREADS_DRT = 14
# drt-3 left the same four markers from iteration 32 to 64, about 50 minutes that changed nothing
export DRT_END_ITERATION = 40

# Routed database
# Set to 1 to repair timing on the routed database and reroute the touched nets
export ECO_REPAIR = 1
export ECO_TYPICAL_LIBS = $(call cell_libs,TT)
export ECO_HOLD_MARGIN_PS = 5
export ECO_HOLD_BUFFER_PERCENT = 5
# Passes of setup repair on the routed database, 0 for none, and the share of failing endpoints it takes on
export ECO_SETUP_PASSES = 10000
export ECO_SETUP_TNS_PERCENT = 100
export ECO_MAX_UTILIZATION = 75
export ECO_ROUTE_ATTEMPTS = 3
# Rounds of repair and reroute. A second round, on the first round's routed result, stopped in eco-5 when
# repair_timing could not build a net's tree from the incremental global route (RSZ-0074)
export ECO_ROUNDS = 1
export FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
