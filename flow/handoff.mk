# HAND-OFF VIEWS
# Every view that chip integration takes, collected from the final results of
# both levels: GDS, LEF abstract, Liberty for each mode and corner, netlist,
# SPEF and the mode constraints.
HANDOFF := build/handoff
HANDOFF_MODES   = func shift capture
HANDOFF_CORNERS = SS FF TT

.PHONY: handoff lane-handoff top-handoff

lane-handoff: build/willow_lane/final.gds $(TOP_VIEWS)
	@test "$(TOP_LANE_ODB)" = build/willow_lane/final.odb || { echo "lane views are not from the routed lane"; exit 1; }
	rm -rf $(HANDOFF)/willow_lane && mkdir -p $(HANDOFF)/willow_lane/sdc
	cp build/willow_lane/final.gds $(HANDOFF)/willow_lane/willow_lane.gds
	cp build/willow_lane/final.v $(HANDOFF)/willow_lane/willow_lane.v
	cp build/willow_lane/final.spef $(HANDOFF)/willow_lane/willow_lane.spef
	cp $(TOP_BUILD)/views/willow_lane.lef $(TOP_BUILD)/views/willow_lane_*.lib $(HANDOFF)/willow_lane/
	cp constraints/willow_lane/*.sdc $(HANDOFF)/willow_lane/sdc/
	ls -l $(HANDOFF)/willow_lane

$(TOP_BUILD)/handoff_views.stamp: $(TOP_BUILD)/final.odb flow/willow_top/views.tcl $(TOP_SDC_ALL)
	mkdir -p $(TOP_BUILD)/handoff_views
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner TOP_IN=$(TOP_BUILD)/final.odb TOP_TREE=1 VIEWS_DIR=$(TOP_BUILD)/handoff_views \
	    $(TOP_OPENROAD) flow/willow_top/views.tcl > $(TOP_BUILD)/logs/handoff_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/handoff_$${mode}_$$corner.log; exit 1; }; \
	done; done
	touch $@

top-handoff: $(TOP_BUILD)/final.gds $(TOP_BUILD)/handoff_views.stamp
	rm -rf $(HANDOFF)/willow_top && mkdir -p $(HANDOFF)/willow_top/sdc
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/willow_top/willow_top.gds
	cp $(TOP_BUILD)/final.v $(HANDOFF)/willow_top/willow_top.v
	cp $(TOP_BUILD)/final.spef $(HANDOFF)/willow_top/willow_top.spef
	cp $(TOP_BUILD)/handoff_views/* $(HANDOFF)/willow_top/
	cp constraints/willow_top/*.sdc $(HANDOFF)/willow_top/sdc/
	ls -l $(HANDOFF)/willow_top

handoff: lane-handoff top-handoff
