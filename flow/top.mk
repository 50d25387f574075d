# TOP LEVEL FLOW
TOP_BUILD   := build/willow_top
TOP_FLOW    := flow/willow_top
TOP_SDC     := constraints/willow_top
# The tree, placement and the router give the same result only at the same
# thread count, so the count is fixed; every recorded run used 8.
TOP_THREADS := 8
OPENROAD    ?= openroad
TOP_OPENROAD = $(OPENROAD) -exit -no_init -threads $(TOP_THREADS)

.PHONY: top-synth top-views top-floorplan top-place top-cts top-route top-gds top-bumps top-early top-picture FORCE

# A stage reruns when the hash of its inputs changes, not on a newer time stamp.
top_hash = mkdir -p $(@D) && cat $(1) | sha256sum > $@.new && \
           { cmp -s $@.new $@ || mv $@.new $@; } && rm -f $@.new

# SYNTHESIS
TOP_RTL     = $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/lane/*.sv)
TOP_SDC_ALL = $(wildcard $(TOP_SDC)/*.sdc)
TOP_ORFS    = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
              DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WILLOW_ROOT=$(CURDIR) \
              WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs NUM_CORES=$(TOP_THREADS) \
              DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
TOP_RESULTS = $(CURDIR)/$(TOP_BUILD)/orfs/results/asap7/willow_top/base

$(TOP_BUILD)/stamps/synth: FORCE
	@$(call top_hash,$(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/canonicalize.tcl)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth
	rm -rf $(TOP_BUILD)/orfs
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/synth.log; exit 1; }
	cp $(TOP_RESULTS)/1_2_yosys.v $@

top-synth: $(TOP_BUILD)/synth.v

# LANE VIEWS
# Written from the lane's furthest database that has its pins and grid, one
# session for each mode and corner, with the routed lane's SPEF once it
# exists. The database is copied first, because the lane's flow may replace
# it while the nine sessions run.
TOP_LANE_STAGES = final detail_place global_place scan_swap pdn
TOP_LANE_ODB  ?= $(firstword $(wildcard $(TOP_LANE_STAGES:%=build/willow_lane/%.odb)))
TOP_LANE_SPEF ?= $(if $(filter %/final.odb,$(TOP_LANE_ODB)),build/willow_lane/final.spef)
TOP_LANE_SDC  ?= constraints/willow_lane
TOP_VIEWS      = $(TOP_BUILD)/views/willow_lane.lef \
                 $(foreach mode,func shift capture,$(foreach corner,slow fast typical,$(TOP_BUILD)/views/willow_lane_$(mode)_$(corner).lib))

ifneq ($(TOP_LANE_ODB),)
$(TOP_BUILD)/stamps/views: FORCE
	@$(call top_hash,$(TOP_LANE_ODB) $(TOP_LANE_SPEF) $(wildcard $(TOP_LANE_SDC)/*.sdc) flow/willow_lane/views.tcl)

$(TOP_VIEWS) &: $(TOP_BUILD)/stamps/views
	mkdir -p $(TOP_BUILD)/views $(TOP_BUILD)/logs
	cp $(TOP_LANE_ODB) $(TOP_BUILD)/views/lane_source.odb
	$(if $(TOP_LANE_SPEF),cp $(TOP_LANE_SPEF) $(TOP_BUILD)/views/lane_source.spef)
	for mode in func shift capture; do for corner in SS FF TT; do \
	  LANE_MODE=$$mode LANE_CORNER=$$corner LANE_ODB=$(TOP_BUILD)/views/lane_source.odb \
	  LANE_SPEF=$(if $(TOP_LANE_SPEF),$(TOP_BUILD)/views/lane_source.spef) \
	  LANE_SDC_DIR=$(TOP_LANE_SDC) VIEWS_DIR=$(TOP_BUILD)/views \
	    $(TOP_OPENROAD) flow/willow_lane/views.tcl > $(TOP_BUILD)/logs/views_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
else
$(TOP_VIEWS):
	@echo "no lane database with pins and grid under build/willow_lane: run the lane flow through its grid first"
	@exit 1
endif

top-views: $(TOP_VIEWS)

# LANE INSERTION
# The top's tree brings its registers to the lanes' pins plus the lane's
# mean register arrival behind its clk port, read at SS from the routed
# lane. Without a routed lane the tree stage has nothing to match.
TOP_LANE_INSERTION = $(TOP_BUILD)/lane_insertion.txt
$(TOP_BUILD)/stamps/lane_insertion: FORCE
	@$(call top_hash,build/willow_lane/final.odb build/willow_lane/final.spef scripts/figures/clock.tcl constraints/willow_lane/func.sdc)

$(TOP_LANE_INSERTION): $(TOP_BUILD)/stamps/lane_insertion
	mkdir -p $(TOP_BUILD)/logs
	FIGURES_LEVEL=willow_lane FIGURES_CORNER=slow FIGURES_ODB=build/willow_lane/final.odb FIGURES_OUT=$@ \
	  FIGURES_SPEF=build/willow_lane/final.spef $(OPENROAD) -exit -no_init scripts/figures/clock.tcl \
	  > $(TOP_BUILD)/logs/lane_insertion.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/lane_insertion.log; rm -f $@; exit 1; }

# PHYSICAL STAGES
# Each stage reads the database of the one before and saves its own. A
# stamp is hashed only after the files that it hashes are built, or the next
# run would find it stale and start over. A stage's extra inputs (scripts,
# the lane insertion) reach its database only through its stamp, so that a
# fresh checkout, whose files are all newer than the build, reruns no stage
# whose inputs' content is unchanged.
TOP_COMMON = $(TOP_FLOW)/load.tcl $(TOP_FLOW)/sizes.tcl $(TOP_SDC_ALL) $(TOP_VIEWS)

define top_stage
$(TOP_BUILD)/stamps/$(1): $(3) $(5) $(TOP_VIEWS) FORCE
	@$$(call top_hash,$(TOP_FLOW)/$(2).tcl $(TOP_COMMON) $(3) $(5))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1) $(3)
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	TOP_IN=$(3) TOP_OUT=$$@ $(4) $(TOP_OPENROAD) $(TOP_FLOW)/$(2).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 || \
	  { tail -30 $(TOP_BUILD)/logs/$(1).log; rm -f $$@; exit 1; }
endef

$(TOP_BUILD)/stamps/1_floorplan: $(TOP_BUILD)/synth.v $(TOP_VIEWS) FORCE
	@$(call top_hash,$(TOP_FLOW)/floorplan.tcl $(TOP_COMMON) $(TOP_BUILD)/synth.v)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/stamps/1_floorplan $(TOP_BUILD)/synth.v $(TOP_VIEWS)
	mkdir -p $(TOP_BUILD)/logs
	TOP_NETLIST=$(TOP_BUILD)/synth.v TOP_OUT=$@ $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/logs/1_floorplan.log 2>&1 || \
	  { tail -30 $(TOP_BUILD)/logs/1_floorplan.log; rm -f $@; exit 1; }

$(eval $(call top_stage,2_macros,macros,$(TOP_BUILD)/1_floorplan.odb))
$(eval $(call top_stage,3_pins,pins,$(TOP_BUILD)/2_macros.odb))
$(eval $(call top_stage,4_taps,taps,$(TOP_BUILD)/3_pins.odb))
$(eval $(call top_stage,5_pdn,pdn,$(TOP_BUILD)/4_taps.odb))
$(eval $(call top_stage,6_scan_swap,scan_swap,$(TOP_BUILD)/5_pdn.odb))
$(eval $(call top_stage,7_global_place,global_place,$(TOP_BUILD)/6_scan_swap.odb))
$(eval $(call top_stage,8_scan_stitch,scan_stitch,$(TOP_BUILD)/7_global_place.odb))
$(eval $(call top_stage,9_detail_place,detail_place,$(TOP_BUILD)/8_scan_stitch.odb))

# The tree is built at SS alone, and from its repair on both corners are
# loaded together. The clock balance stage balances the clock again on the
# global routes, and the global route stage routes again and repairs.
$(eval $(call top_stage,10_cts,cts,$(TOP_BUILD)/9_detail_place.odb,TOP_LANE_INSERTION=$(TOP_LANE_INSERTION),$(TOP_LANE_INSERTION) $(TOP_FLOW)/balance.tcl))
$(eval $(call top_stage,11_cts_repair,cts_repair,$(TOP_BUILD)/10_cts.odb,TOP_CORNER=both TOP_TREE=1))
$(eval $(call top_stage,12_clock_balance,clock_balance,$(TOP_BUILD)/11_cts_repair.odb,TOP_CORNER=both TOP_TREE=1 TOP_LANE_INSERTION=$(TOP_LANE_INSERTION),$(TOP_LANE_INSERTION) $(TOP_FLOW)/balance.tcl))
$(eval $(call top_stage,12_global_route,global_route,$(TOP_BUILD)/12_clock_balance.odb,TOP_CORNER=both TOP_TREE=1))
$(eval $(call top_stage,13_detail_route,detail_route,$(TOP_BUILD)/12_global_route.odb,TOP_CORNER=both TOP_TREE=1))
$(eval $(call top_stage,13_eco,eco,$(TOP_BUILD)/13_detail_route.odb,TOP_CORNER=both TOP_TREE=1,$(TOP_FLOW)/eco_extract.tcl))
$(eval $(call top_stage,13_eco_swap,eco_swap,$(TOP_BUILD)/13_eco.odb,TOP_CORNER=both TOP_TREE=1))
# The hold stage reads FF and SS one at a time, as sign-off does, in
# sessions of its own that it starts.
$(eval $(call top_stage,13_eco_hold,eco_hold,$(TOP_BUILD)/13_eco_swap.odb,,$(TOP_FLOW)/eco_hold_ff.tcl $(TOP_FLOW)/eco_hold_ss.tcl))
# The routed fix swaps cells between RVT and LVT; it reads as sign-off
# does, a corner and a mode a session, in sessions of its own that it starts.
$(eval $(call top_stage,13_eco_fix,eco_fix,$(TOP_BUILD)/13_eco_hold.odb,,$(TOP_FLOW)/eco_fix_read.tcl))
$(eval $(call top_stage,14_final,final,$(TOP_BUILD)/13_eco_fix.odb,TOP_CORNER=both TOP_TREE=1))

top-cts: $(TOP_BUILD)/11_cts_repair.odb
top-route: $(TOP_BUILD)/14_final.odb

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/14_final.odb
	cp $< $@

# GDS
# The platform's stream script merges the cells' and the lane's layouts
# under the DEF. The platform adds the RVT cells' LEF to ADDITIONAL_LEFS,
# which the command line replaces, so it is named again; without it every
# RVT cell came in without its size and mirrored cells landed a row off.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb build/willow_lane/final.gds
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/final.def $(TOP_RESULTS)/6_final.def
	$(TOP_ORFS) GDS_ALLOW_EMPTY="fake.*" \
	  ADDITIONAL_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(CURDIR)/$(TOP_BUILD)/views/willow_lane.lef" \
	  ADDITIONAL_GDS="$(CURDIR)/build/willow_lane/final.gds" do-gds > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/gds.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.gds $@

top-gds: $(TOP_BUILD)/final.gds

top-floorplan: $(TOP_BUILD)/6_scan_swap.odb

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/9_detail_place.odb
	cp $< $@

# TIMING REPORTS
# One session for each mode at SS, on the placed database.
TOP_MODES = func shift capture

$(TOP_BUILD)/stamps/report: $(TOP_BUILD)/placed.odb $(TOP_VIEWS) FORCE
	@$(call top_hash,$(TOP_FLOW)/report.tcl $(TOP_COMMON) $(TOP_BUILD)/placed.odb)

$(TOP_BUILD)/reports/timing_%.txt: $(TOP_BUILD)/stamps/report $(TOP_BUILD)/placed.odb
	mkdir -p $(@D)
	TOP_MODE=$* TOP_IN=$(TOP_BUILD)/placed.odb $(TOP_OPENROAD) $(TOP_FLOW)/report.tcl > $@ 2>&1 || { tail -30 $@; exit 1; }

# Global route for congestion, and func timing on its wires.
$(TOP_BUILD)/reports/congestion.txt: $(TOP_BUILD)/stamps/report $(TOP_BUILD)/placed.odb $(TOP_FLOW)/congestion.tcl
	mkdir -p $(@D)
	TOP_MODE=func TOP_IN=$(TOP_BUILD)/placed.odb TOP_CONGESTION=$(TOP_BUILD)/reports/congestion_markers.rpt \
	  $(TOP_OPENROAD) $(TOP_FLOW)/congestion.tcl > $@ 2>&1 || { tail -30 $@; exit 1; }

top-place: $(TOP_MODES:%=$(TOP_BUILD)/reports/timing_%.txt) $(TOP_BUILD)/reports/congestion.txt
	grep -h "^mode\|^worst slack\|^tns\|^Total  " $^

# LAYOUT PICTURE
doc/images/willow_top_placed.png: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/picture.py
	mkdir -p $(@D)
	TOP_IN=$< TOP_DEF=$(TOP_BUILD)/placed.def $(TOP_OPENROAD) $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
	$(PYTHON_EXE) $(TOP_FLOW)/picture.py $(TOP_BUILD)/placed.def $@

top-picture: doc/images/willow_top_placed.png

# EARLY SIGN-OFF
# CI does not place the top, so the early run reads the synthesized netlist.
top-early: $(TOP_BUILD)/synth.v $(TOP_VIEWS)
	signoff run signoff/willow_top.toml --early $(TOP_BUILD)/synth.v -j $(TOP_THREADS) --out build/signoff-early/willow_top

# TIMED INPUT PORTS
# Every input port must start a constrained path in each sign-off mode, or
# be listed with its reason. The self-test holds scan_en in shift and must
# see the check fail.
.PHONY: port-timing
port-timing: $(TOP_BUILD)/synth.v $(TOP_VIEWS)
	$(PYTHON) scripts/port_timing.py --self-test --out build/port_timing/self-test
	$(PYTHON) scripts/port_timing.py --out build/port_timing

# BUMP FEED POINTS
# Sign-off's drop run is fed at the bumps. The feed points are generated from
# the grid and committed, and the target fails when they differ.
top-bumps: $(TOP_BUILD)/5_pdn.odb
	$(OPENROAD) -exit -no_init -python scripts/bumps.py --odb $< --out signoff/willow_top_bumps.toml
	git diff --exit-code -- signoff/willow_top_bumps.toml

# ROUTED PICTURE
doc/images/willow_top_routed.png: $(TOP_BUILD)/final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ 360 1200

top-routed-picture: doc/images/willow_top_routed.png
