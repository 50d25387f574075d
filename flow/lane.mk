# LANE PARTITION FLOW
LANE_BUILD    := build/willow_lane
LANE_FLOW     := flow/willow_lane
LANE_SDC      := constraints/willow_lane
# Placement, the tree and the router give the same result only at the same
# thread count, so the count is fixed; every recorded run used 8.
LANE_THREADS  := 8
LANE_RTL      ?= $(CURDIR)/rtl
OPENROAD      ?= openroad
SIGNOFF       ?= signoff

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-gds lane-check lane-early lane-picture FORCE

# A stage reruns when the hash of its inputs changes, not on a newer time
# stamp. Each stamp also holds the stamp of the stage before, so a change
# restarts the flow at the stage that it touches.
lane_hash = mkdir -p $(@D) && { echo '$(2)'; cat $(1) | sha256sum; } > $@.new && \
            { cmp -s $@.new $@ || mv $@.new $@; }; rm -f $@.new

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LANE_ORFS     = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
                DESIGN_CONFIG=$(CURDIR)/$(LANE_FLOW)/config.mk LANE_RTL=$(LANE_RTL) \
                WORK_HOME=$(CURDIR)/$(LANE_BUILD)/orfs NUM_CORES=$(LANE_THREADS) \
                DONT_USE_CELLS="$(LANE_DONT_USE)"
LANE_RESULTS  = $(LANE_BUILD)/orfs/results/asap7/willow_lane/base
LANE_VARS     = $(LANE_BUILD)/orfs/objects/asap7/willow_lane/base/vars.tcl
LANE_OPENROAD = LANE_BUILD=$(LANE_BUILD) LANE_VARS=$(LANE_VARS) \
                $(OPENROAD) -exit -no_init -threads $(LANE_THREADS)

# SYNTHESIS
LANE_RTL_FILES = $(LANE_RTL)/common/*.sv $(LANE_RTL)/lane/*.sv
LANE_SDC_FILES = $(wildcard $(LANE_SDC)/*.sdc)

# Synthesis hashes only the part of the configuration above its FLOORPLAN
# section, so that a physical setting restarts the flow at the floorplan. It
# takes its clock period from the configuration, so the constraints join the
# hash at the floorplan.
$(LANE_BUILD)/stamps/synth: FORCE
	@mkdir -p $(@D) && { echo '$(LANE_DONT_USE)'; cat $(LANE_RTL_FILES); \
	  sed '/^# FLOORPLAN/,$$d' $(LANE_FLOW)/config.mk; } | sha256sum > $@.new && \
	  { cmp -s $@.new $@ || mv $@.new $@; }; rm -f $@.new

$(LANE_BUILD)/synth.v: $(LANE_BUILD)/stamps/synth
	rm -rf $(LANE_BUILD)/orfs/results $(LANE_BUILD)/orfs/logs $(LANE_BUILD)/orfs/reports
	mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	$(LANE_ORFS) $(CURDIR)/$(LANE_RESULTS)/1_2_yosys.v > $(LANE_BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(LANE_BUILD)/logs/synth.log; exit 1; }
	cp $(LANE_BUILD)/orfs/reports/asap7/willow_lane/base/synth_stat.txt $(LANE_BUILD)/reports/synth_stat.txt
	cp $(LANE_RESULTS)/1_2_yosys.v $@

# The OpenROAD stages read the platform's and the configuration's settings
# as ORFS resolves them.
$(LANE_BUILD)/stamps/config: FORCE
	@$(call lane_hash,$(LANE_FLOW)/config.mk,$(LANE_DONT_USE))

$(LANE_VARS): $(LANE_BUILD)/stamps/config
	$(LANE_ORFS) PRESERVE_PATHS=1 vars > /dev/null

lane-synth: $(LANE_BUILD)/synth.v

# OPENROAD STAGES
# stage, stage before, extra inputs
define lane_stage
$(LANE_BUILD)/stamps/$(1): $(LANE_BUILD)/stamps/$(2) $(3) FORCE
	@$$(call lane_hash,$(LANE_BUILD)/stamps/$(2) $(LANE_FLOW)/$(1).tcl $(LANE_FLOW)/load.tcl $(3))

$(LANE_BUILD)/$(1).odb: $(LANE_BUILD)/stamps/$(1) | $(LANE_VARS) $(if $(filter synth,$(2)),$(LANE_BUILD)/synth.v,$(LANE_BUILD)/$(2).odb)
	$$(LANE_OPENROAD) $(LANE_FLOW)/$(1).tcl > $(LANE_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(LANE_BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call lane_stage,floorplan,synth,$(LANE_BUILD)/stamps/config $(LANE_SDC_FILES)))
$(eval $(call lane_stage,macro_place,floorplan,))
$(eval $(call lane_stage,pin_place,macro_place,))
$(eval $(call lane_stage,tapcell,pin_place,))
$(eval $(call lane_stage,pdn,tapcell,))
$(eval $(call lane_stage,scan_swap,pdn,$(LANE_FLOW)/scan_exclusions.txt))
$(eval $(call lane_stage,global_place,scan_swap,))
$(eval $(call lane_stage,scan_stitch,global_place,))
$(eval $(call lane_stage,detail_place,scan_stitch,))

lane-floorplan: $(LANE_BUILD)/pdn.odb

# CLOCK TREE AND ROUTING
$(eval $(call lane_stage,cts,detail_place,))
$(eval $(call lane_stage,cts_repair,cts,))
$(eval $(call lane_stage,global_route,cts_repair,))
$(eval $(call lane_stage,detail_route,global_route,))
$(eval $(call lane_stage,route_repair,detail_route,))
$(eval $(call lane_stage,eco,route_repair,$(LANE_FLOW)/eco_nets.tcl))
$(eval $(call lane_stage,eco_hold,eco,$(LANE_FLOW)/eco_hold_paths.tcl $(LANE_SDC_FILES)))
$(eval $(call lane_stage,final,eco_hold,))

lane-cts: $(LANE_BUILD)/cts_repair.odb
lane-route: $(LANE_BUILD)/final.odb

# GDS
# The platform's stream script merges the cells' layouts under the DEF.
$(LANE_BUILD)/final.gds: $(LANE_BUILD)/stamps/final | $(LANE_BUILD)/final.odb
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_BUILD)/final.def $(LANE_RESULTS)/6_final.def
	$(LANE_ORFS) GDS_ALLOW_EMPTY="fake.*" do-gds > $(LANE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -30 $(LANE_BUILD)/logs/gds.log; exit 1; }
	cp $(LANE_RESULTS)/6_final.gds $@

lane-gds: $(LANE_BUILD)/final.gds

# TIMING REPORT
LANE_MODES = func capture shift flow

$(LANE_BUILD)/stamps/timing_report: $(LANE_BUILD)/stamps/detail_place FORCE
	@$(call lane_hash,$(LANE_BUILD)/stamps/detail_place $(LANE_FLOW)/timing_report.tcl $(LANE_SDC_FILES))

$(LANE_BUILD)/reports/timing.txt: $(LANE_BUILD)/stamps/timing_report | $(LANE_VARS) $(LANE_BUILD)/detail_place.odb
	for mode in $(LANE_MODES); do \
	  LANE_MODE=$$mode $(LANE_OPENROAD) $(LANE_FLOW)/timing_report.tcl > $(LANE_BUILD)/logs/timing_$$mode.log 2>&1 \
	    || { tail -30 $(LANE_BUILD)/logs/timing_$$mode.log; exit 1; }; \
	done
	for mode in $(LANE_MODES); do \
	  echo "mode $$mode"; grep -E "^(worst slack|tns|wns)" $(LANE_BUILD)/logs/timing_$$mode.log; \
	done > $@
	grep -E "^Total" $(LANE_BUILD)/logs/timing_func.log | tail -1 >> $@
	cat $(LANE_BUILD)/reports/cells.txt >> $@
	cat $@

lane-place: $(LANE_BUILD)/reports/timing.txt

# CHECKS
lane-check: $(LANE_BUILD)/reports/timing.txt
	LANE_BUILD=$(LANE_BUILD) $(OPENROAD) -exit -no_init -python scripts/check_floorplan.py \
	  --config $(LANE_FLOW)/config.mk --exclusions $(LANE_FLOW)/scan_exclusions.txt \
	  --floorplan $(LANE_BUILD)/floorplan.odb --placed $(LANE_BUILD)/detail_place.odb

lane-early: $(LANE_BUILD)/reports/timing.txt
	$(SIGNOFF) run signoff/willow_lane.toml --early $(LANE_BUILD)/detail_place.odb \
	  --out build/signoff-early/willow_lane

# PICTURE
lane-picture: $(LANE_BUILD)/reports/timing.txt
	mkdir -p doc/images
	LANE_BUILD=$(LANE_BUILD) LANE_PICTURE=doc/images/willow_lane_placed.png \
	  klayout -zz -r $(LANE_FLOW)/picture.py

FORCE:

# ROUTED PICTURE
doc/images/willow_lane_routed.png: $(LANE_BUILD)/final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ 600 1200

lane-routed-picture: doc/images/willow_lane_routed.png
