# NETLIST SIMULATION
NETSIM_BUILD          ?= build/netsim
NETSIM_LANE_NETLIST   ?= build/willow_lane/final.v
NETSIM_TOP_NETLIST    ?= build/willow_top/final.v
NETSIM_LANE_SIMULATOR ?= icarus
NETSIM_TOP_SIMULATOR  ?= icarus
NETSIM_THREADS        ?= 4
NETSIM_SEED           ?= 1
PYTHON                ?= python3
OPENROAD              ?= openroad

NETSIM = NETSIM_BUILD=$(NETSIM_BUILD) NETSIM_LANE_NETLIST=$(NETSIM_LANE_NETLIST) \
         NETSIM_TOP_NETLIST=$(NETSIM_TOP_NETLIST) NETSIM_THREADS=$(NETSIM_THREADS) \
         NETSIM_SEED=$(NETSIM_SEED) $(PYTHON) scripts/netlist_sim.py

.PHONY: netsim-lane netsim-top netsim-standins netsim-standin-lane netsim-standin-top

# Lane scan through every chain, then the lane bench's BIST runs on the same netlist.
netsim-lane:
	@$(NETSIM) lane --simulator $(NETSIM_LANE_SIMULATOR); scan=$$?; \
	  $(NETSIM) bist; bist=$$?; \
	  [ $$scan -eq 0 ] && [ $$bist -eq 0 ]

netsim-top:
	$(NETSIM) top --simulator $(NETSIM_TOP_SIMULATOR)

# TOP BIST
# The top bench's BIST runs on the top's final netlist with the lanes' final
# netlists: every lane's BIST is started and read through the top's ring
# ports, with one SRAM held faulty in every lane in one run and one SRAM in
# lane 5 in the other, so every SRAM passes in at least one run. The cell
# models are those of the figures.
NETSIM_BIST_BENCH = tb/top_bench_pkg.sv tb/top_ring_master.sv tb/top_tap_driver.sv tb/top_decision_port.sv \
                    tb/top_scan_monitor.sv tb/willow_top_tb.sv
NETSIM_BIST_RUNS  = every_lane:+test=bist,+seed=12,+sram_stuck_path=.g_sram[1].,+sram_stuck_bit=22,+fault_every_lane,+fault_sram=1 \
                    lane5:+test=bist,+seed=8,+sram_stuck_path=u_lane5.u_bank.g_sram[4].,+sram_stuck_bit=40,+fault_lane=5,+fault_sram=4

.PHONY: netsim-top-bist
netsim-top-bist: build/figures/cells/asap7_cells.v build/figures/cells/physical.v
	mkdir -p $(NETSIM_BUILD)/top_bist
	verilator --binary --timing -j $(NETSIM_THREADS) --top-module willow_top_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(NETSIM_BUILD)/top_bist/obj $^ sim/fakeregfile_128x64.sv sim/kit/asap7_cells_dev.v \
	  $(NETSIM_LANE_NETLIST) $(NETSIM_TOP_NETLIST) $(NETSIM_BIST_BENCH) > $(NETSIM_BUILD)/top_bist/build.log 2>&1 \
	  || { tail -20 $(NETSIM_BUILD)/top_bist/build.log; exit 1; }
	@failed=0; for run in $(NETSIM_BIST_RUNS); do name=$${run%%:*}; args=$$(echo $${run#*:} | tr ',' ' '); \
	  $(NETSIM_BUILD)/top_bist/obj/Vwillow_top_tb $$args > $(NETSIM_BUILD)/top_bist/$$name.log 2>&1; \
	  if grep -q "^BENCH PASS" $(NETSIM_BUILD)/top_bist/$$name.log; then echo "PASS top BIST $$name"; \
	  else echo "FAIL top BIST $$name: $$(grep -m1 -i 'fail' $(NETSIM_BUILD)/top_bist/$$name.log)"; failed=1; fi; done; \
	  exit $$failed

# STAND-INS
# Netlists of the placed databases, for work before the routed ones exist.
# Databases stitched before the lockup latch outputs got nets of their own
# write a net and an instance of one name, which no simulator accepts, so the
# copy renames such nets.
NETSIM_LANE_ODB ?= build/willow_lane/detail_place.odb
NETSIM_TOP_ODB  ?= build/willow_top/placed.odb

define netsim_standin
netsim-standin-$(1):
	mkdir -p $(NETSIM_BUILD)/standin
	printf 'read_db %s\nwrite_verilog %s\n' $(2) $(NETSIM_BUILD)/standin/written_$(1).v | \
	  $(OPENROAD) -exit -no_init -threads $(NETSIM_THREADS) > $(NETSIM_BUILD)/standin/write_$(1).log 2>&1
	sed -E 's/\bscan_lockup_([0-9]+(_[0-9]+)?)\b([^ ]|$$$$| [^(])/scan_lockup_\1_q\3/g' \
	  $(NETSIM_BUILD)/standin/written_$(1).v > $(NETSIM_BUILD)/standin/willow_$(1).v
endef

$(eval $(call netsim_standin,lane,$(NETSIM_LANE_ODB)))
$(eval $(call netsim_standin,top,$(NETSIM_TOP_ODB)))

netsim-standins: netsim-standin-lane netsim-standin-top
