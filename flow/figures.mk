# FIGURES AND FLAT TIMING
FIGURES_BUILD   := build/figures
FIGURES_SCRIPTS := scripts/figures
FIGURES_THREADS ?= 4
FIGURES_STAGE   ?= final
OPENROAD        ?= openroad
PYTHON          ?= python3
FIGURES_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads $(FIGURES_THREADS)
FIGURES_CORNERS  = slow fast
FIGURES_MODES    = func shift capture

.PHONY: figures flat-timing FORCE

# INPUTS
# FIGURES_STAGE = final reads the routed levels, with the sign-off runs'
# netlists and parasitics where those exist. FIGURES_STAGE = placed reads the
# placed databases, writes netlists from them and estimates their wires.
FIGURES_LANE_FLOORPLAN ?= build/willow_lane/floorplan.odb
FIGURES_TOP_FLOORPLAN  ?= build/willow_top/1_floorplan.odb
FIGURES_LANE_VIEWS     ?= build/willow_top/views

ifeq ($(FIGURES_STAGE),final)
FIGURES_LANE_ODB     ?= build/willow_lane/final.odb
FIGURES_TOP_ODB      ?= build/willow_top/final.odb
FIGURES_LANE_NETLIST ?= $(firstword $(wildcard build/signoff/willow_lane/layout/final.v) build/willow_lane/final.v)
FIGURES_TOP_NETLIST  ?= $(firstword $(wildcard build/signoff/willow_top/layout/final.v) build/willow_top/final.v)
# Sign-off names its extractions by the kit's corners (SS, FF).
figures_kit_corner    = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,$(error no kit corner for $(1))))
figures_lane_spef     = $(firstword $(wildcard build/signoff/willow_lane/parasitics/$(call figures_kit_corner,$(1)).spef) build/willow_lane/final.spef)
figures_top_spef      = $(firstword $(wildcard build/signoff/willow_top/parasitics/$(call figures_kit_corner,$(1)).spef) build/willow_top/final.spef)
FIGURES_CLOCKS       ?= propagated
else ifeq ($(FIGURES_STAGE),placed)
FIGURES_LANE_ODB     ?= build/willow_lane/detail_place.odb
FIGURES_TOP_ODB      ?= build/willow_top/placed.odb
FIGURES_LANE_NETLIST  = $(FIGURES_BUILD)/placed/willow_lane.v
FIGURES_TOP_NETLIST   = $(FIGURES_BUILD)/placed/willow_top.v
figures_lane_spef     = $(FIGURES_BUILD)/placed/willow_lane.spef
figures_top_spef      = $(FIGURES_BUILD)/placed/willow_top.spef
FIGURES_CLOCKS       ?= ideal
else
$(error FIGURES_STAGE must be final or placed)
endif

# The IR figure needs both workloads of both levels from whole sign-off runs.
FIGURES_IR_RUNS ?= willow_lane:acquisition:build/signoff/willow_lane/report.json \
                   willow_lane:shift:build/signoff/willow_lane-shift/report.json \
                   willow_top:acquisition:build/signoff/willow_top/report.json \
                   willow_top:shift:build/signoff/willow_top-shift/report.json
# Sign-off feeds each lane's current at single points at the top, so the
# top's drop is judged a second time with the project's own check (make
# top-ir), which spreads it along the lanes' straps.
FIGURES_IR_STANDINS ?= willow_top:acquisition:build/top_ir/report.txt \
                       willow_top:shift:build/top_ir/report.txt
FIGURES_SIGNOFF ?= willow_lane:build/signoff/willow_lane/report.json \
                   willow_top:build/signoff/willow_top/report.json

# Extra options to the judge, such as --limit slvt_pct=10.
FIGURES_OPTIONS ?=

# INPUT STAMPS
# No output of the flow is a prerequisite here, so that a figure never starts
# a flow stage. A stamp holds its inputs' hashes and changes only when they
# do, and a missing input fails it.
FIGURES_STAMPS = $(FIGURES_BUILD)/$(FIGURES_STAGE)/stamps
figures_stamp  = mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@; }

$(FIGURES_STAMPS)/lane_odb: FORCE
	@$(call figures_stamp,$(FIGURES_LANE_ODB))
$(FIGURES_STAMPS)/top_odb: FORCE
	@$(call figures_stamp,$(FIGURES_TOP_ODB))
$(FIGURES_STAMPS)/lane_floorplan: FORCE
	@$(call figures_stamp,$(FIGURES_LANE_FLOORPLAN))
$(FIGURES_STAMPS)/top_floorplan: FORCE
	@$(call figures_stamp,$(FIGURES_TOP_FLOORPLAN))
$(FIGURES_STAMPS)/lane_views: FORCE
	@$(call figures_stamp,$(FIGURES_CORNERS:%=$(FIGURES_LANE_VIEWS)/willow_lane_func_%.lib))
$(FIGURES_STAMPS)/netlists: FORCE
	@$(call figures_stamp,$(FIGURES_LANE_NETLIST) $(FIGURES_TOP_NETLIST))
$(FIGURES_STAMPS)/parasitics_%: FORCE
	@$(call figures_stamp,$(call figures_lane_spef,$*) $(call figures_top_spef,$*))

# PLACED NETLISTS
# Written here from the placed databases, so they are this file's own.
ifeq ($(FIGURES_STAGE),placed)
$(FIGURES_STAMPS)/netlists: $(FIGURES_LANE_NETLIST) $(FIGURES_TOP_NETLIST)
$(FIGURES_CORNERS:%=$(FIGURES_STAMPS)/parasitics_%): $(FIGURES_LANE_NETLIST) $(FIGURES_TOP_NETLIST)
endif

$(FIGURES_BUILD)/placed/willow_lane.v: $(FIGURES_STAMPS)/lane_odb $(FIGURES_SCRIPTS)/netlist.tcl
	mkdir -p $(@D)
	FIGURES_ODB=$(FIGURES_LANE_ODB) FIGURES_NETLIST=$@ FIGURES_SPEF=$(@:.v=.spef) FIGURES_MACRO_LIBS= \
	  $(FIGURES_OPENROAD) $(FIGURES_SCRIPTS)/netlist.tcl > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }

$(FIGURES_BUILD)/placed/willow_top.v: $(FIGURES_STAMPS)/top_odb $(FIGURES_STAMPS)/lane_views $(FIGURES_SCRIPTS)/netlist.tcl
	mkdir -p $(@D)
	FIGURES_ODB=$(FIGURES_TOP_ODB) FIGURES_NETLIST=$@ FIGURES_SPEF=$(@:.v=.spef) \
	  FIGURES_MACRO_LIBS=$(FIGURES_LANE_VIEWS)/willow_lane_func_slow.lib \
	  $(FIGURES_OPENROAD) $(FIGURES_SCRIPTS)/netlist.tcl > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }

# LAYOUT FIGURES
# Utilization, hold buffers and SLVT share of each level, at floorplan and
# at the stage read.
FIGURES_OUT = $(FIGURES_BUILD)/$(FIGURES_STAGE)

figures_layout = mkdir -p $(@D) && $(OPENROAD) -exit -no_init -no_splash -python $(FIGURES_SCRIPTS)/layout.py \
                 --level $(1) --stage $(2) --odb $(3) --out $@ > $(@:.json=.log) 2>&1 || { tail -20 $(@:.json=.log); exit 1; }

$(FIGURES_OUT)/layout_willow_lane_floorplan.json: $(FIGURES_STAMPS)/lane_floorplan $(FIGURES_SCRIPTS)/layout.py
	$(call figures_layout,willow_lane,floorplan,$(FIGURES_LANE_FLOORPLAN))
$(FIGURES_OUT)/layout_willow_top_floorplan.json: $(FIGURES_STAMPS)/top_floorplan $(FIGURES_SCRIPTS)/layout.py
	$(call figures_layout,willow_top,floorplan,$(FIGURES_TOP_FLOORPLAN))
$(FIGURES_OUT)/layout_willow_lane_$(FIGURES_STAGE).json: $(FIGURES_STAMPS)/lane_odb $(FIGURES_SCRIPTS)/layout.py
	$(call figures_layout,willow_lane,$(FIGURES_STAGE),$(FIGURES_LANE_ODB))
$(FIGURES_OUT)/layout_willow_top_$(FIGURES_STAGE).json: $(FIGURES_STAMPS)/top_odb $(FIGURES_SCRIPTS)/layout.py
	$(call figures_layout,willow_top,$(FIGURES_STAGE),$(FIGURES_TOP_ODB))

FIGURES_LAYOUT = $(foreach level,willow_lane willow_top,$(foreach stage,floorplan $(FIGURES_STAGE), \
                   $(FIGURES_OUT)/layout_$(level)_$(stage).json))

# CLOCKS AT THE LANE BOUNDARY
# One session for each level and corner, with clocks propagated.
$(FIGURES_OUT)/clock_willow_lane_%.txt: $(FIGURES_STAMPS)/lane_odb $(FIGURES_STAMPS)/parasitics_% $(FIGURES_SCRIPTS)/clock.tcl
	mkdir -p $(@D)
	FIGURES_LEVEL=willow_lane FIGURES_CORNER=$* FIGURES_ODB=$(FIGURES_LANE_ODB) FIGURES_OUT=$@ \
	  FIGURES_SPEF=$(if $(filter final,$(FIGURES_STAGE)),$(call figures_lane_spef,$*)) \
	  $(FIGURES_OPENROAD) $(FIGURES_SCRIPTS)/clock.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

$(FIGURES_OUT)/clock_willow_top_%.txt: $(FIGURES_STAMPS)/top_odb $(FIGURES_STAMPS)/lane_views $(FIGURES_STAMPS)/parasitics_% $(FIGURES_SCRIPTS)/clock.tcl
	mkdir -p $(@D)
	FIGURES_LEVEL=willow_top FIGURES_CORNER=$* FIGURES_ODB=$(FIGURES_TOP_ODB) FIGURES_OUT=$@ \
	  FIGURES_LANE_LIB=$(FIGURES_LANE_VIEWS)/willow_lane_func_$*.lib \
	  FIGURES_SPEF=$(if $(filter final,$(FIGURES_STAGE)),$(call figures_top_spef,$*)) \
	  $(FIGURES_OPENROAD) $(FIGURES_SCRIPTS)/clock.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

FIGURES_CLOCK_FILES = $(foreach corner,$(FIGURES_CORNERS),$(foreach level,willow_lane willow_top, \
                        $(FIGURES_OUT)/clock_$(level)_$(corner).txt))

# DECISION LATENCY
# The harness runs one acquisition on the top's RTL and on the netlists read.
# Cell models come from the kit's Liberty, except the cells that the RTL
# instantiates, whose models are the project's.
FIGURES_BENCH   = tb/top_bench_pkg.sv tb/top_ring_master.sv tb/top_tap_driver.sv tb/figures/latency_tb.sv
FIGURES_RTL     = rtl/common/willow_pkg.sv $(filter-out %/willow_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                  $(sort $(wildcard rtl/lane/*.sv rtl/top/*.sv))
FIGURES_MODELS  = sim/fakeregfile_128x64.sv sim/kit/asap7_cells_dev.v
FIGURES_CELLS   = $(FIGURES_BUILD)/cells/asap7_cells.v $(FIGURES_BUILD)/cells/physical.v
FIGURES_VERILATOR = verilator --binary --timing -j $(FIGURES_THREADS) --top-module latency_tb \
                    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
FIGURES_NLDM    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FIGURES_LEF     = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef)

$(FIGURES_BUILD)/cells/asap7_cells.v:
	mkdir -p $(@D)
	yosys -q -p "$(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	  read_liberty -ignore_miss_func -ignore_miss_dir $(firstword $(wildcard $(FIGURES_NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*));)) \
	  delete BUFx2_ASAP7_75t_R DLLx1_ASAP7_75t_R; write_verilog -noattr $@" > $(@D)/yosys.log 2>&1 \
	  || { tail -20 $(@D)/yosys.log; exit 1; }

# Taps, fill and decap have no function and get empty modules.
$(FIGURES_BUILD)/cells/physical.v:
	mkdir -p $(@D)
	awk '/^MACRO / {name = $$2} /CLASS CORE (WELLTAP|SPACER)/ {print "module " name "; endmodule"}' $(FIGURES_LEF) | sort -u > $@
	test -s $@

# A run that fails leaves its log, and the judge fails on it.
$(FIGURES_BUILD)/latency/rtl.log: $(FIGURES_RTL) $(FIGURES_MODELS) $(FIGURES_BENCH)
	mkdir -p $(@D)
	$(FIGURES_VERILATOR) --Mdir $(@D)/rtl $(FIGURES_RTL) $(FIGURES_MODELS) $(FIGURES_BENCH) > $(@D)/rtl_build.log 2>&1 \
	  || { tail -20 $(@D)/rtl_build.log; exit 1; }
	$(@D)/rtl/Vlatency_tb > $@ 2>&1 || true

$(FIGURES_BUILD)/latency/$(FIGURES_STAGE).log: $(FIGURES_STAMPS)/netlists $(FIGURES_CELLS) $(FIGURES_MODELS) $(FIGURES_BENCH)
	mkdir -p $(@D)
	$(FIGURES_VERILATOR) --Mdir $(@D)/$(FIGURES_STAGE) $(FIGURES_CELLS) $(FIGURES_MODELS) \
	  $(FIGURES_LANE_NETLIST) $(FIGURES_TOP_NETLIST) $(FIGURES_BENCH) > $(@D)/$(FIGURES_STAGE)_build.log 2>&1 \
	  || { tail -20 $(@D)/$(FIGURES_STAGE)_build.log; exit 1; }
	$(@D)/$(FIGURES_STAGE)/Vlatency_tb > $@ 2>&1 || true

# FLAT TIMING
# One sta session for each mode and corner, every lane copy with its own
# parasitics. A session fails on an unconstrained endpoint without a reason
# in scripts/flat_unconstrained.txt, and the judge then fails its log.
FIGURES_FLAT = $(foreach corner,$(FIGURES_CORNERS),$(foreach mode,$(FIGURES_MODES),$(FIGURES_OUT)/flat_$(mode)_$(corner).log))

flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(FIGURES_OUT)/flat_%.log: $(FIGURES_STAMPS)/netlists $(FIGURES_STAMPS)/parasitics_slow $(FIGURES_STAMPS)/parasitics_fast \
                           scripts/flat_timing.tcl scripts/flat_unconstrained.txt $(wildcard constraints/willow_top/*.sdc)
	mkdir -p $(@D)
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_CLOCKS=$(FIGURES_CLOCKS) \
	  FLAT_LANE_NETLIST=$(FIGURES_LANE_NETLIST) FLAT_TOP_NETLIST=$(FIGURES_TOP_NETLIST) \
	  FLAT_LANE_SPEF=$(call figures_lane_spef,$(call flat_corner,$*)) FLAT_TOP_SPEF=$(call figures_top_spef,$(call flat_corner,$*)) \
	  sta -no_init -no_splash -threads $(FIGURES_THREADS) -exit scripts/flat_timing.tcl > $@ 2>&1 || true

FIGURES_FLAT_JUDGE = $(foreach log,$(FIGURES_FLAT),--flat $(log)) $(foreach report,$(FIGURES_SIGNOFF),--signoff $(report))

flat-timing: $(FIGURES_FLAT)
	$(PYTHON) $(FIGURES_SCRIPTS)/figures.py $(FIGURES_FLAT_JUDGE) $(FIGURES_OPTIONS) --out $(FIGURES_BUILD)/flat_timing.txt

# The inputs that the record names.
FIGURES_SOURCES = $(FIGURES_LANE_FLOORPLAN) $(FIGURES_TOP_FLOORPLAN) $(FIGURES_LANE_ODB) $(FIGURES_TOP_ODB) \
                  $(FIGURES_CORNERS:%=$(FIGURES_LANE_VIEWS)/willow_lane_func_%.lib) \
                  $(FIGURES_LANE_NETLIST) $(FIGURES_TOP_NETLIST) \
                  $(sort $(foreach corner,$(FIGURES_CORNERS),$(call figures_lane_spef,$(corner)) $(call figures_top_spef,$(corner)))) \
                  rtl/ $(foreach run,$(FIGURES_IR_RUNS) $(FIGURES_IR_STANDINS),$(lastword $(subst :, ,$(run)))) \
                  $(foreach report,$(FIGURES_SIGNOFF),$(lastword $(subst :, ,$(report))))

# JUDGEMENT
# Every figure with its limit, written to build/figures/figures.txt and
# summarized in runs/figures.rst. Any FAIL, or a figure that cannot be read,
# fails the target.
figures: $(FIGURES_LAYOUT) $(FIGURES_CLOCK_FILES) $(FIGURES_BUILD)/latency/rtl.log $(FIGURES_BUILD)/latency/$(FIGURES_STAGE).log $(FIGURES_FLAT)
	$(PYTHON) $(FIGURES_SCRIPTS)/figures.py \
	  $(foreach level,willow_lane willow_top,$(foreach stage,floorplan $(FIGURES_STAGE), \
	    --layout $(level):$(stage):$(FIGURES_OUT)/layout_$(level)_$(stage).json)) \
	  $(foreach corner,$(FIGURES_CORNERS),--clock $(corner):$(FIGURES_OUT)/clock_willow_lane_$(corner).txt:$(FIGURES_OUT)/clock_willow_top_$(corner).txt) \
	  --latency rtl:$(FIGURES_BUILD)/latency/rtl.log --latency $(FIGURES_STAGE):$(FIGURES_BUILD)/latency/$(FIGURES_STAGE).log \
	  $(foreach run,$(FIGURES_IR_RUNS),--ir $(run)) $(foreach run,$(FIGURES_IR_STANDINS),--ir-standin $(run)) $(FIGURES_FLAT_JUDGE) $(FIGURES_OPTIONS) \
	  $(foreach source,$(sort $(FIGURES_SOURCES)),--source $(source)) \
	  --out $(FIGURES_BUILD)/figures.txt --record runs/figures.rst

FORCE:
