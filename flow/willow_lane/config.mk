export LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LANE_RTL  ?= $(LANE_ROOT)/rtl

export DESIGN_NAME     = willow_lane
export DESIGN_NICKNAME = willow_lane
export PLATFORM        = asap7

# SOURCES
export VERILOG_FILES = $(LANE_RTL)/common/willow_pkg.sv \
                       $(filter-out %/willow_pkg.sv,$(sort $(wildcard $(LANE_RTL)/common/*.sv))) \
                       $(sort $(wildcard $(LANE_RTL)/lane/*.sv))
export SDC_FILE      = $(LANE_ROOT)/constraints/willow_lane/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         :=
export ABC_AREA               = 0
export SYNTH_HIERARCHICAL     = 0

# FLOORPLAN
export CORE_UTILIZATION   = 52
export CORE_ASPECT_RATIO  = 2
export SRAM_MASTER        = fakeregfile_128x64
export SRAM_CHANNEL       = 10
export SRAM_PASSAGE       = 6.21
export MACRO_HALO         = 1.0
export PIN_LAYER          = M4
export TAP_DISTANCE       = 25

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.60

# CLOCK TREE
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS     = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_LEAD = 40

# REPAIR
# Margins in ps, for both corners after the tree.
export SETUP_MARGIN = 5
export HOLD_MARGIN  = 10

# FINISHING
export GDS_ALLOW_EMPTY = fake.*

# SCAN
export SCAN_CHAINS      = 8
export SCAN_HEAD_CELLS  = *u_scan_head.u_cell
export SYNC_FIRST_STAGE = *.stage1*
export LOCKUP_CELL      = DLLx1_ASAP7_75t_R

export NUM_CORES = 4
