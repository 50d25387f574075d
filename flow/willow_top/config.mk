export DESIGN_NAME     = willow_top
export DESIGN_NICKNAME = willow_top
export PLATFORM        = asap7

# SOURCES
export VERILOG_FILES = $(WILLOW_ROOT)/rtl/common/willow_pkg.sv \
                       $(filter-out %/willow_pkg.sv,$(sort $(wildcard $(WILLOW_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(WILLOW_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(WILLOW_ROOT)/rtl/lane/*.sv))
export SDC_FILE      = $(WILLOW_ROOT)/constraints/willow_top/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# The lane is hardened on its own and placed eight times, so synthesis keeps
# only its ports. Its sources are still read, because the front end
# resolves every module below a black box, the SRAMs by their Liberty.
export SYNTH_BLACKBOXES = willow_lane
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 889
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export SYNTH_CANONICALIZE_TCL = $(WILLOW_ROOT)/flow/willow_top/canonicalize.tcl
