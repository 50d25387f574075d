# HAND-OFF VIEWS
# Written from the routed lane and top of one build, after their sign-off
# runs, whose record goes with them. No flow stage is a prerequisite, so the
# target never starts one. A missing database, sign-off run or view stops
# it, and so does a lane or record that does not belong to the top.
HANDOFF          := build/handoff
HANDOFF_WORK     := build/handoff_work
HANDOFF_MODES    := func shift capture
HANDOFF_CORNERS  := SS FF TT
HANDOFF_THREADS  ?= 2
HANDOFF_OPENROAD  = $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_SCRIPT    = $(PYTHON) scripts/handoff.py --out $(HANDOFF) --work $(HANDOFF_WORK)

# Cells with a typical view only. A view whose port paths pass one of them
# is marked as an estimate, so naming a register here shows the mark.
HANDOFF_TYPICAL_ONLY ?= fakeregfile_128x64

.PHONY: handoff

handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/willow_lane $(HANDOFF)/willow_top $(HANDOFF_WORK)
	$(HANDOFF_SCRIPT) check

	cp build/willow_top/final.gds $(HANDOFF)/willow_top/willow_top.gds
	for level in willow_lane willow_top; do for corner in $(HANDOFF_CORNERS); do \
	  cp build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	done; done

	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  LANE_MODE=$$mode LANE_CORNER=$$corner LANE_ODB=build/willow_lane/final.odb \
	  LANE_SPEF=$(HANDOFF)/willow_lane/willow_lane_$$corner.spef LANE_SDC_DIR=constraints/willow_lane \
	  VIEWS_DIR=$(HANDOFF)/willow_lane \
	    $(HANDOFF_OPENROAD) flow/willow_lane/views.tcl > $(HANDOFF_WORK)/willow_lane_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/willow_lane_$${mode}_$$corner.log; exit 1; }; \
	done; done

	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner TOP_IN=build/willow_top/final.odb TOP_TREE=1 \
	  VIEW_SPEF=$(HANDOFF)/willow_top/willow_top_$$corner.spef \
	  VIEWS_DIR=$(HANDOFF)/willow_top \
	    $(HANDOFF_OPENROAD) flow/willow_top/views.tcl > $(HANDOFF_WORK)/willow_top_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/willow_top_$${mode}_$$corner.log; exit 1; }; \
	done; done

	for level in willow_lane willow_top; do for mode in $(HANDOFF_MODES); do \
	  HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_TYPICAL_ONLY="$(HANDOFF_TYPICAL_ONLY)" \
	    $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/$${level}_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$${level}_$$mode.log; exit 1; }; \
	done; done

	$(HANDOFF_SCRIPT) record
	$(HANDOFF_SCRIPT) finish --typical-only "$(HANDOFF_TYPICAL_ONLY)"
