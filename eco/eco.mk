# B0 timing ECO on the routed A0 databases

B0_BUILD ?= build/flow_b0
B0_RESULTS = $(abspath $(B0_BUILD))/$(LEVEL)
B0_SDC = constraints/$(LEVEL)/b0/func.sdc
A0_RESULTS = $(RESULTS)

# Rounds and margins in ps. Three rounds aim 25 ps past the clock: on the netlist-freeze layouts a
# fourth round and a 10 ps aim both ended about 2 ps short on the same port paths. Hold keeps 8 ps,
# as A0's bank slice does, since sign-off read the inject input into the check SRAM 0.5 ps under
# zero after 5 ps. The SLVT guard stays under the specification's 32% to leave room for the hold
# buffers that follow it.
ECO_ROUNDS ?= 3
export ECO_SETUP_MARGIN ?= 25
export ECO_HOLD_MARGIN ?= 8
export ECO_SLVT_LIMIT ?= 31.9
export ECO_SWAP_SHARE ?= 0.5

# Threshold swaps and the repair on routed wires aim at zero setup slack, or past it where a level
# needs more: sign-off read the controller's B0 paths from the sequencer's choice registers to its
# send positions 7.7 ps worse than the flow's extraction (-2.2 ps against +5.5 ps with an aim of 5,
# run 127); with an aim of 12 the rounds end at +6.8 ps by the flow and +0.8 ps by sign-off, after
# touching 1.07% of the instances (run 128). The aim is passed to each round on its command line,
# not exported, so that a make that calls make for each level (make signoff-b0) gives each level
# its own.
ECO_AIM_replay_ctrl = 12

# The top's threshold swaps aim 45 ps past the clock. Its port budgets count from the mean clock
# arrival of its own registers, but in the whole design's flat timing from that of every level's,
# which lies at least 31 ps later, inside the controller: the rounds ended the top at +25.3 ps
# alone, and the flat timing at 0.941 ns missed by 5.6 ps on the path to scan_out[2] (run 139).
ECO_AIM_tridacna_rb = 45
ECO_AIM = $(or $(ECO_AIM_$(LEVEL)),0)

# The controller's setup repairs may also swap like pins and clone gates, which the frozen logic of
# its B0 sign-off allows. Release 1.4's layout put the controller's worst B0 paths, from the
# sequencer's suspended frame through its read decision into the send positions and the length
# cache, on SLVT cells from end to end, where sizes and swaps alone ended 2.85 ps short.
ECO_LOGIC_MOVES_replay_ctrl = 1
ECO_LOGIC_MOVES = $(or $(ECO_LOGIC_MOVES_$(LEVEL)),0)
ECO_TOUCH_LIMIT = 3

# Setup repair may spend 20% of area on 1% of the period, since the ECO pays in touched instances
# rather than in area; at the lower default price it takes its steps back on the bank slice
ECO_AREA_PRICE = 20

# Repair and routing results follow the thread count, so the stage always runs on the same number
ECO_THREADS = 4

B0_ENV = RESULTS=$(B0_RESULTS) SDC_FILE=$(abspath $(B0_SDC)) ABSTRACTS=$(abspath $(B0_BUILD)) PARTITION_VIEWS=views \
  ECO_AIM=$(ECO_AIM) ECO_LOGIC_MOVES=$(ECO_LOGIC_MOVES)
B0_PARTITIONS = bank_slice replay_ctrl

define b0_progress
tee $(B0_RESULTS)/logs/$(1).log | { grep --line-buffered -E '^([A-Z][a-z]|\[ERROR|ERROR)' || true; }
endef

.PHONY: eco-b0
eco-b0: override THREADS = $(ECO_THREADS)
eco-b0: override SETUP_AREA_PRICE = $(ECO_AREA_PRICE)
eco-b0:
	@for file in final.odb final.def final_slow.spef final_fast.spef; do \
	  test -f $(A0_RESULTS)/$$file || { echo "$(LEVEL): no A0 database file $(A0_RESULTS)/$$file (make gds LEVEL=$(LEVEL))"; exit 1; }; \
	done
	@for block in $(BLOCKS); do \
	  test -f $(abspath $(B0_BUILD))/$$block/views/$$block.lef || \
	    { echo "$(LEVEL): no B0 views of $$block (make eco-b0 LEVEL=$$block)"; exit 1; }; \
	done

	@# Copy the A0 database, its DEF and parasitics
	@rm -rf $(B0_RESULTS)
	@mkdir -p $(B0_RESULTS)/a0 $(B0_RESULTS)/logs
	@cp -a $(addprefix $(A0_RESULTS)/,final.odb final.def final.v final_slow.spef final_typical.spef final_fast.spef) $(B0_RESULTS)/a0/

	@# Run the rounds, each on the database of the one before
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  echo "$(LEVEL): B0 ECO round $$round"; \
	  start=$$SECONDS; \
	  $(B0_ENV) ECO_ROUND=$$round $(LAYOUT) $(CURDIR)/eco/b0_round.tcl 2>&1 | $(call b0_progress,eco_b0_$$round); \
	  echo "$(LEVEL): B0 ECO round $$round done in $$((SECONDS - start)) s"; \
	done

	@# Fill, final database, netlist and parasitics, as in A0
	@echo "$(LEVEL): B0 final"
	@cp $(B0_RESULTS)/eco_b0_$(ECO_ROUNDS).odb $(B0_RESULTS)/9_eco.odb
	@$(B0_ENV) $(LAYOUT) $(FLOW_DIR)/common/final.tcl 2>&1 | $(call b0_progress,final)

	@# Count the touched instances against the limit
	@python3 eco/count_touched.py --level $(LEVEL) --start $(B0_RESULTS)/a0/final.def \
	  $(foreach round,$(shell seq 1 $(ECO_ROUNDS)),--step round_$(round)=$(B0_RESULTS)/eco_b0_$(round).def) \
	  --step final=$(B0_RESULTS)/final.def --limit $(ECO_TOUCH_LIMIT) --out $(B0_RESULTS)/touched \
	  | tee $(B0_RESULTS)/logs/count_touched.log

	@# GDS, and a partition's views for each corner
	@echo "$(LEVEL): B0 GDS"
	@$(B0_ENV) $(MERGE_GDS) $(FLOW_DIR)/common/gds.py 2>&1 | $(call b0_progress,gds)
	@$(if $(filter $(B0_PARTITIONS),$(LEVEL)),for corner in slow typical fast; do \
	  echo "$(LEVEL): B0 views at the $$corner corner"; \
	  $(B0_ENV) VIEW_SOURCE=final CORNER=$$corner $(LAYOUT) $(FLOW_DIR)/common/abstract.tcl 2>&1 | $(call b0_progress,views_$$corner); \
	done)

# Write each level's B0 sign-off configuration from its A0 one, with the touched-cell goal taken from
# the A0 layouts at netlist freeze; the files are committed
.PHONY: b0-configs
b0-configs:
	@python3 scripts/b0_configs.py --flow build/flow
