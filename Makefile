# Willow-FAL build and sign-off

SHELL       := /bin/bash
PYTHON      ?= python3
SIGNOFF     ?= signoff
JOBS        ?= 4

.PHONY: all model cases bench mutants ci signoff well-taps clean

all: lane-place top-place

-include flow/lane.mk
-include flow/top.mk
-include flow/xcheck.mk
-include flow/handoff.mk
-include flow/netsim.mk
-include flow/figures.mk
-include flow/top_ir.mk

# MODEL AND VECTORS
model:
	$(PYTHON) model/selftest.py

cases:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code -- tests/cases

# FUNCTION
bench:
	$(SIGNOFF) run signoff/willow_lane.toml --only lock,design,bench -j $(JOBS) --out build/signoff-bench/willow_lane
	$(SIGNOFF) run signoff/willow_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff-bench/willow_top
	$(PYTHON) tb/internal/run.py -j $(JOBS) --out build/signoff-bench/top-internal

mutants:
	$(SIGNOFF) run signoff/willow_lane.toml --only mutants -j $(JOBS) --out build/signoff-mutants/willow_lane
	$(SIGNOFF) run signoff/willow_top.toml --only mutants -j $(JOBS) --out build/signoff-mutants/willow_top

# SIGN-OFF
# Every level from a clean checkout to GDS, the whole sign-off run of each
# level (acquisition workload, then the drop of the shift workload), the
# hand-off views and the project's own scripts. The sign-off command exits
# 0 on OPEN and 1 on FAIL. A run that does not pass leaves a marker under
# build/signoff, and the steps after it still run, so that one failing
# verdict does not hide the others; the target fails at the end while any
# marker stands. The same holds for the top's own drop check and the
# figures, and for the bump feed points, which must equal those that the
# top's grid gives (make top-bumps). The lane's sign-off and the top's flow
# need only the lane's GDS and views, so with make -j2 they run side by
# side. The hand-off views come after both levels' sign-off runs, because
# they carry their record.
SIGNOFF_MARKS = build/signoff/marks
.PHONY: signoff-lane signoff-top
signoff: signoff-lane signoff-top
	$(MAKE) xcheck netsim-lane netsim-top netsim-top-bist well-taps
	$(MAKE) handoff || touch $(SIGNOFF_MARKS)/handoff
	$(MAKE) top-ir || touch $(SIGNOFF_MARKS)/top-ir
	$(MAKE) figures || touch $(SIGNOFF_MARKS)/figures
	@marks=$$(ls $(SIGNOFF_MARKS)); if [ -n "$$marks" ]; then echo "make signoff: not passed:" $$marks; exit 1; fi

signoff-lane: lane-gds
	mkdir -p $(SIGNOFF_MARKS) && rm -f $(SIGNOFF_MARKS)/willow_lane* $(SIGNOFF_MARKS)/top-ir $(SIGNOFF_MARKS)/figures $(SIGNOFF_MARKS)/handoff
	$(SIGNOFF) run signoff/willow_lane.toml -j $(JOBS) --out build/signoff/willow_lane \
	  || touch $(SIGNOFF_MARKS)/willow_lane-acquisition
	$(SIGNOFF) run signoff/willow_lane.toml -D workload=shift --only power,ir -j $(JOBS) --out build/signoff/willow_lane-shift \
	  || touch $(SIGNOFF_MARKS)/willow_lane-shift

signoff-top: lane-gds
	mkdir -p $(SIGNOFF_MARKS) && rm -f $(SIGNOFF_MARKS)/willow_top* $(SIGNOFF_MARKS)/top-bumps
	$(MAKE) top-gds
	$(MAKE) top-bumps || touch $(SIGNOFF_MARKS)/top-bumps
	$(SIGNOFF) run signoff/willow_top.toml -j $(JOBS) --out build/signoff/willow_top \
	  || touch $(SIGNOFF_MARKS)/willow_top-acquisition
	$(SIGNOFF) run signoff/willow_top.toml -D workload=shift --only power,ir -j $(JOBS) --out build/signoff/willow_top-shift \
	  || touch $(SIGNOFF_MARKS)/willow_top-shift

# WELL TAPS
# Sign-off's well check does not trace the wells inside the lanes at the
# top, so each level's GDS is also checked flat: every n-well must hold a
# tap cell's n-well contact.
well-taps: build/willow_lane/final.gds build/willow_top/final.gds
	$(PYTHON) scripts/well_taps.py --self-test
	$(PYTHON) scripts/well_taps.py build/willow_lane/final.gds
	$(PYTHON) scripts/well_taps.py build/willow_top/final.gds

# CONTINUOUS INTEGRATION
ci:
	scripts/ci_steps.sh

clean:
	rm -rf build/*
