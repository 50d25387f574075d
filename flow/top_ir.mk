# TOP DROP
# The top's own static drop check, with each lane's current shared along its
# supply straps. Powers are in mW at the workload's own level. The lanes'
# figures are their sign-off runs' (lane run 23) and the top's shift figure
# is an estimate.
TOP_IR_BUILD             := build/top_ir
TOP_IR_OUT               ?= $(TOP_IR_BUILD)
TOP_IR_THREADS           ?= 4
TOP_IR_DB                ?= build/willow_top/final.odb
TOP_IR_BUMPS             ?= signoff/willow_top_bumps.toml
TOP_IR_LANE_ACQUISITION  ?= 58.41
TOP_IR_LANE_SHIFT        ?= 18.32
TOP_IR_TOP_ACQUISITION   ?= 13.4
TOP_IR_TOP_SHIFT         ?= 2.0
TOP_IR_LIMIT             ?= 2.0
OPENROAD                 ?= openroad

TOP_IR_RUN = TOP_IR_DB=$(TOP_IR_DB) TOP_IR_BUMPS=$(TOP_IR_BUMPS) TOP_IR_LIMIT=$(TOP_IR_LIMIT) \
             TOP_IR_LANE_ACQUISITION=$(TOP_IR_LANE_ACQUISITION) TOP_IR_LANE_SHIFT=$(TOP_IR_LANE_SHIFT) \
             TOP_IR_TOP_ACQUISITION=$(TOP_IR_TOP_ACQUISITION) TOP_IR_TOP_SHIFT=$(TOP_IR_TOP_SHIFT)
TOP_IR_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads $(TOP_IR_THREADS) scripts/top_ir.tcl

.PHONY: top-ir top-ir-self-test

# TOP_IR_DB can name a database from before placement, whose logic cells
# then draw no current, and TOP_IR_OUT keeps such a run apart.
top-ir:
	mkdir -p $(TOP_IR_OUT)
	$(TOP_IR_RUN) TOP_IR_OUT=$(TOP_IR_OUT) $(TOP_IR_OPENROAD) > $(TOP_IR_OUT)/top_ir.log 2>&1; \
	  status=$$?; grep '^top-ir:' $(TOP_IR_OUT)/top_ir.log || tail -20 $(TOP_IR_OUT)/top_ir.log; exit $$status

# SELF-TEST
# The check must fail with the lanes at ten times their power, and when the
# feed point file is missing.
top-ir-self-test:
	mkdir -p $(TOP_IR_BUILD)/self_test
	if $(TOP_IR_RUN) TOP_IR_LANE_ACQUISITION=584.1 TOP_IR_LANE_SHIFT=183.2 TOP_IR_OUT=$(TOP_IR_BUILD)/self_test/ten_times \
	     $(TOP_IR_OPENROAD) > $(TOP_IR_BUILD)/self_test/ten_times.log 2>&1; then \
	  echo "top-ir-self-test: FAIL: the check passed the lanes at ten times their power"; exit 1; fi
	grep '^top-ir: FAIL: .*over the limit' $(TOP_IR_BUILD)/self_test/ten_times.log
	if $(TOP_IR_RUN) TOP_IR_BUMPS=$(TOP_IR_BUILD)/self_test/missing.toml TOP_IR_OUT=$(TOP_IR_BUILD)/self_test/missing \
	     $(TOP_IR_OPENROAD) > $(TOP_IR_BUILD)/self_test/missing.log 2>&1; then \
	  echo "top-ir-self-test: FAIL: the check passed without feed points"; exit 1; fi
	grep '^top-ir: FAIL: cannot read' $(TOP_IR_BUILD)/self_test/missing.log
	@echo "top-ir-self-test: PASS"
