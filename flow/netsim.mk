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
