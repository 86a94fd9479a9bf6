GBX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = shannon_gbx
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES ?= 8

# SYNTHESIS
export VERILOG_FILES = $(GBX_ROOT)/rtl/gbx_pkg.sv \
  $(filter-out %/gbx_pkg.sv,$(sort $(wildcard $(GBX_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(GBX_ROOT)/flow/synth.tcl
export SDC_FILE = $(GBX_ROOT)/constraints/func.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CLOCK_GATE_MIN_FLOPS = 32

# SLVT is kept out of mapping and left to timing repair, to stay far below
# the specification's 28% of cells.
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL

# The platform sets its own list, so this one goes on make's command line.
# DFFHQx4 has no scan twin.
export DONT_USE_PATTERNS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# LIBRARIES
LIBRARY_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF_FILE = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEF_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF_FILES = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SLOW_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(LIBRARY_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*))) \
  $(LIBRARY_DIR)/fakeram_256x64.lib
export FAST_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(LIBRARY_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*))) \
  $(LIBRARY_DIR)/fakeram_256x64.lib
export RC_FILE = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_FILE = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7

# FLOORPLAN
export CORE_UTILIZATION = 52
export DIE_ASPECT_RATIO = 6
export CORE_MARGIN = 2.16
export MIDDLE_WIDTH = 20
export MACRO_HALO = 2.16
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export PIN_GAP = 0.096
export PIN_DEPTH = 0.5

# POWER GRID
export STRAP_M5 = 0.12 0.072 5.4 0.3
export STRAP_M6 = 0.288 0.096 5.4 0.513
export STRAP_M7 = 0.544 0.4 10.8 2.0

# PLACEMENT
export PLACE_DENSITY = 0.64
export SCAN_CHAINS = 16
export SYNC_FIRST_STAGE = *.meta_q_reg
export SETUP_MARGIN = 0

# CLOCK TREE
# The clock network is built from SLVT cells to meet the insertion delay at
# SS; it is a few percent of the cells.
export CLOCK_PORT_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_DIVIDER_REGISTER = SDFHx4_ASAP7_75t_SL
export CLOCK_DIVIDER_INVERTER = INVx6_ASAP7_75t_SL
export CLOCK_GENERATOR_BUFFER = BUFx6f_ASAP7_75t_SL
export CLOCK_LOGIC_BUFFER = BUFx2_ASAP7_75t_R
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_PHY_TAP_STAGES = 4
export CLOCK_DIVIDED_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_MACRO_BUFFER = BUFx4_ASAP7_75t_SL
export CLOCK_GATE = ICGx4_ASAP7_75t_SL
export CLOCK_BRANCH_BUFFER = BUFx8_ASAP7_75t_SL
export CLOCK_BRANCH_SINKS = 90
export CLOCK_LEAF_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_LEAF_SINKS = 20
export CLOCK_TREE_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export SCAN_CLOCK_DIVIDED_BUFFER = BUFx4_ASAP7_75t_SL
export SCAN_CLOCK_DIVIDED_STAGES = 4
export SCAN_CLOCK_ACLK_STAGES = 8
export DFI_CLOCK_STAGES = 6
export HOLD_MARGIN = 5
export SLEW_MARGIN = 20

# ROUTING, ECO AND FILL
export ROUTING_LAYER_ADJUSTMENT = 0.25
export ECO_HOLD_MARGIN = 5
export FIX_SETUP_MARGIN = 5
export SPARE_GUARD = 2
export TRIM_HOLD_MARGIN = 5.5
export TRIM_HOLD_TARGET = 5
export TRIM_PASSES = 3
export PATCH_CELL = HB4xp67_ASAP7_75t_R
export PATCH_SETUP_ROOM = 150
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
