# design
export DESIGN_NAME        = kyllini_sde
export PLATFORM           = asap7
export PLATFORM_DIR       = $(FLOW_HOME)/platforms/asap7
export NETLIST            ?= build/synth/kyllini_sde.v
export SDC_FILE           ?= constraints/kyllini_sde.flow.sdc
export PNR_DIR            ?= build/pnr
export NUM_CORES          ?= 8

# libraries at the slow corner
export ASAP7_USE_VT       ?= RVT LVT SLVT
export TECH_LEF           = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS            = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
export MACRO_LEFS         = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export LIB_FILES          = $(foreach vt,$(ASAP7_USE_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export DONT_USE_CELLS     = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# libraries by corner, from the clock tree on; the macros have a typical view only
NLDM_DIR                  = $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS                = $(NLDM_DIR)/fakeram7_256x256.lib $(NLDM_DIR)/fakeram_256x128.lib
export SLOW_LIB_FILES     = $(LIB_FILES)
# the RVT FF corner ships a second SIMPLE library dated 250407, which would define its cells twice
export FAST_LIB_FILES     = $(filter-out %_250407.lib.gz,$(foreach vt,$(ASAP7_USE_VT),$(wildcard $(NLDM_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))) \
                            $(MACRO_LIBS)
export TYPICAL_LIB_FILES  = $(foreach vt,$(ASAP7_USE_VT),$(wildcard $(NLDM_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)) $(MACRO_LIBS)

# floorplan: outline
export CORE_UTILIZATION   = 52
export CORE_ASPECT_RATIO  = 1.6
# margins in the core's ratio, so that the die, which is the abstract's outline, is 1.6 to 1 as well
export CORE_MARGIN_X      = 3.456
export CORE_MARGIN_Y      = 2.16
export OUTLINE_TCL        ?= flow/outline.tcl

# floorplan: regions from west to east; the logic width left over by the macro
# columns and channels is shared out in these proportions
export FP_WEST_SHARE      = 60
export FP_ENGINE_SHARE    = 40
export FP_EAST_SHARE      = 43
export FP_PIN_CHANNEL     = 30.0
export FP_TABLE_CHANNEL   = 8.0
# routing corridor between a column's upper and lower banks, on the 0.048 um
# grid of the macros' y so that the lower banks' edges match the keep-outs
export FP_BANK_GAP        = 8.016
export FP_SOUTH_BAND_MIN  = 14.0
export BANK_MASTER        = fakeram7_256x256
export TABLE_MASTER       = fakeram_256x128
# first two integers of a bank's instance name: tile buffer, then bank
export BANK_NAME_REGEX    = ([0-9]+)[^0-9]+([0-9]+)
# first integer of a table's instance name
export TABLE_NAME_REGEX   = ([0-9]+)

# floorplan: taps and keep-outs
export TAP_CELL_NAME      = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE       = 25
export MACRO_HALO_X       = 1.08
export MACRO_HALO_Y       = 0.54
export CHANNEL_MOUTH_DEPTH = 6.0
export CORRIDOR_MOUTH_DEPTH = 6.0

# floorplan: pins
export PIN_LAYER_H        = M4
export PIN_LAYER_V        = M5
export GUIDE_PIN_SPAN     = 60

# power grid and reserved M7 bands
export M7_BAND_PITCH      = 10.368
export M7_BAND_SHARE      = 0.3333
export PDN_M7_WIDTH       = 0.544
export PDN_M8_WIDTH       = 1.6
export PDN_M8_PITCH       = 21.6
export PDN_M9_WIDTH       = 1.6
export PDN_M9_PITCH       = 20.736
export PDN_CUT_PITCH_V6   = 0.078
export PDN_CUT_PITCH_V8   = 0.114
export SRAM_STACK_ROW_STEP = 8

# scan
export SCAN_CHAINS_CLK    = 15
export SCAN_CHAINS_PCLK   = 1
export SCAN_CLOCKS        = clk pclk
export SCAN_ENABLE_PORT   = scan_en
# flops that no chain may end on, besides those found by their fan-in
export SCAN_NO_CHAIN_END  = *synchronizer.first_stage*

# placement
export PLACE_DENSITY      = 0.62
export PLACE_REPAIR_TIMING = 1
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MIN_CLK_ROUTING_LAYER = M4

# clock tree
export SRAM_CLOCK_PIN     = clk
export SRAM_CLOCK_BUFFER  = BUFx6f_ASAP7_75t_R
# lead of each macro's clock over the mean of its input registers', fast corner
export SRAM_CLOCK_LEAD    = 30
export CLOCK_GATE_MASTERS = ICG*
export CLOCK_GATE_CLOCK_PIN = CLK
export CTS_WIRE_LAYER     = M5
export CTS_MAX_SINK_SLEW  = 50
# routing costs the crossbar paths 10 to 30 ps after the tree, so repair before routing aims 20 ps past zero
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 10

# global route
export GRT_PIN_LAYERS     = M2-M4
export GRT_PIN_LAYER_ADJUSTMENT = 0.25
export GRT_UPPER_LAYERS   = M5-M7
export GRT_UPPER_LAYER_ADJUSTMENT = 0.15
export GRT_CROSSBAR_LAYER = M6
export GRT_CROSSBAR_LAYER_ADJUSTMENT = 0.10

# detailed route
export RCX_RULES          = $(PLATFORM_DIR)/rcx_patterns.rules

# leakage recovery: rounds from the most slack down, and the slack that an SLVT
# cell needs to go straight to RVT rather than LVT
export LEAKAGE_SLACK_STEPS = 200 120 80 50 30 15
export LEAKAGE_RVT_SLACK  = 50
export LEAKAGE_TOLERANCE  = 1

# fill
export FILL_CELLS         = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# streaming: the platform ships no GDS of the fakeram macros, which stay empty cells
export KLAYOUT_TECH       = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS           = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
export GDS_EMPTY_MACROS   = fakeram

# eco on the routed layout, against extracted wires. The guide start and tag inputs get their sign-off budget
# back. Repair aims 30 ps past zero, since the flow's extraction and sign-off's differ by about 10 ps on the
# crossbar paths and by an unmeasured amount on the others.
export ECO_GUIDE_INPUT_DELAY = 460
export ECO_SETUP_MARGIN   = 30
export ECO_HOLD_MARGIN    = 3

# leakage recovery after the eco, slack counted above the eco's own setup result. Its fast cells lie on the paths
# it repaired, nearly all within 50 ps of that result, so the rounds start lower than before routing.
export FINAL_LEAKAGE_SLACK_STEPS = 80 50 30 15 8
