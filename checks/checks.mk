# Project checks after sign-off

ifndef LAYOUT
include tools/tools.mk
endif
include tools/simulate.mk

SHELL := /bin/bash
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_BUILD ?= build/checks
CHECK_LEVELS = bank_slice replay_ctrl tridacna_rb
CHECK_PARTITIONS = bank_slice replay_ctrl

# Layouts and netlists
# CHECK_FROM=placement takes the netlist of the scan-stitched database and the DEF of the placed one
# in place of the final files, and the router writes both into the checks' folder.
CHECK_FROM ?= final
ifeq ($(CHECK_FROM),final)
check_netlist = build/flow/$(1)/final.v
check_def = build/flow/$(1)/final.def
else
check_netlist = $(CHECKS_BUILD)/layout/$(1)/4_scan_stitch.v
check_def = $(CHECKS_BUILD)/layout/$(1)/5_place.def
endif
CHECK_NETLIST_bank_slice ?= $(call check_netlist,bank_slice)
CHECK_NETLIST_replay_ctrl ?= $(call check_netlist,replay_ctrl)
CHECK_NETLIST_tridacna_rb ?= $(call check_netlist,tridacna_rb)
CHECK_DEF_bank_slice ?= $(call check_def,bank_slice)
CHECK_DEF_replay_ctrl ?= $(call check_def,replay_ctrl)
CHECK_DEF_tridacna_rb ?= $(call check_def,tridacna_rb)
CHECK_NETLIST_EXPORTS = $(if $(filter-out final,$(CHECK_FROM)),$(foreach level,$(CHECK_LEVELS),$(CHECK_NETLIST_$(level))))
CHECK_DEF_EXPORTS = $(if $(filter-out final,$(CHECK_FROM)),$(foreach level,$(CHECK_LEVELS),$(CHECK_DEF_$(level))))

# Top netlist for the four-state check
XPROP_NETLIST ?= $(CHECK_NETLIST_tridacna_rb)

# Kit cell models
# The kit ships models of its RVT cells only, so each model is copied with the names of the LVT and
# SLVT cells, which behave alike.
KIT_MODELS = $(CHECKS_BUILD)/models
KIT_MODEL_SOURCES = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
KIT_MODEL_FILES = $(foreach vt,R L SL,$(patsubst %.v,$(KIT_MODELS)/%_$(vt).v,$(notdir $(KIT_MODEL_SOURCES))))
CHECK_LIBRARIES = $(KIT_MODEL_FILES) $(wildcard rtl/macros/*.v)
library_options = $(addprefix --library ,$(CHECK_LIBRARIES))

# Views and reports for the targets
CHECK_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(foreach block,$(CHECK_PARTITIONS),build/flow/$(block)/views/$(block).lef)
CHECK_SYNTH_bank_slice ?= build/flow/bank_slice/synth/bank_slice.v
CHECK_SYNTH_replay_ctrl ?= build/flow/replay_ctrl/synth/replay_ctrl.v
SIGNOFF_REPORTS ?= build/signoff
BENCH_LOGS ?= build/signoff/tridacna_rb/bench

.PHONY: checks check-flat check-ir b0-gap size-breakdown hold-need check-scan check-xprop check-targets check-workload-seeds check-rate-phases check-bad-cases check-bad-cases-layouts check-layouts $(addprefix check-scan-,$(CHECK_LEVELS))

checks:
	@status=0; \
	for target in check-scan check-xprop check-ir check-targets check-flat check-workload-seeds check-rate-phases; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || status=1; \
	done; \
	exit $$status

# Copy each kit model for the three threshold classes
$(KIT_MODELS)/%_R.v $(KIT_MODELS)/%_L.v $(KIT_MODELS)/%_SL.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(KIT_MODELS)
	@for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $< > $(KIT_MODELS)/$*_$$vt.v; done

# Write the netlist and the DEF of a database
$(CHECKS_BUILD)/layout/%/4_scan_stitch.v: build/flow/%/4_scan_stitch.odb
	@echo "$*: netlist of the scan-stitched layout"
	@mkdir -p $(@D)
	@LAYOUT_DB=$< NETLIST_OUT=$@ DEF_OUT= $(LAYOUT) checks/export_layout.tcl > $(@D)/export_netlist.log 2>&1 || \
	  { tail -n 5 $(@D)/export_netlist.log; exit 1; }

$(CHECKS_BUILD)/layout/%/5_place.def: build/flow/%/5_place.odb
	@echo "$*: DEF of the placed layout"
	@mkdir -p $(@D)
	@LAYOUT_DB=$< DEF_OUT=$@ NETLIST_OUT= $(LAYOUT) checks/export_layout.tcl > $(@D)/export_def.log 2>&1 || \
	  { tail -n 5 $(@D)/export_def.log; exit 1; }

check-layouts: $(CHECK_NETLIST_EXPORTS) $(CHECK_DEF_EXPORTS)

# Shift through every chain of each level, the top with the partitions' netlists
check-scan:
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-scan-$$level || status=1; \
	done; \
	exit $$status

check-scan-bank_slice check-scan-replay_ctrl: check-scan-%: $(KIT_MODEL_FILES) $(CHECK_NETLIST_EXPORTS)
	@SIMULATE="$(SIMULATE)" python3 checks/scan_shift.py --top $* --netlist $(CHECK_NETLIST_$*) \
	  $(library_options) --build $(CHECKS_BUILD)/scan/$*

check-scan-tridacna_rb: $(KIT_MODEL_FILES) $(CHECK_NETLIST_EXPORTS)
	@SIMULATE="$(SIMULATE)" python3 checks/scan_shift.py --top tridacna_rb --netlist $(CHECK_NETLIST_tridacna_rb) \
	  $(foreach block,$(CHECK_PARTITIONS),--netlist $(CHECK_NETLIST_$(block))) \
	  $(library_options) --build $(CHECKS_BUILD)/scan/tridacna_rb

# Reset the top from unknown state with both resets at their shortest, then idle
check-xprop: $(KIT_MODEL_FILES) $(CHECK_NETLIST_EXPORTS)
	@SIMULATE="$(SIMULATE)" python3 checks/xprop.py --top tridacna_rb --netlist $(XPROP_NETLIST) \
	  $(foreach block,$(CHECK_PARTITIONS),--netlist $(CHECK_NETLIST_$(block))) \
	  --reset rst_n:4 --reset s_axi_aresetn:8 --idle 400 \
	  $(library_options) --build $(CHECKS_BUILD)/xprop/tridacna_rb

# Check the layouts and the sign-off reports against the targets; the IR items read the top's drops
# that check-ir leaves, so that check runs first
check-targets: $(CHECK_DEF_EXPORTS)
	@python3 checks/targets.py $(foreach level,$(CHECK_LEVELS),--def $(level)=$(CHECK_DEF_$(level))) \
	  $(foreach block,$(CHECK_PARTITIONS),--synth $(block)=$(CHECK_SYNTH_$(block))) \
	  $(addprefix --lef ,$(CHECK_LEFS)) --signoff $(SIGNOFF_REPORTS) --bench $(BENCH_LOGS) \
	  --top-ir $(IR_BUILD)/drops.tsv

# Run the testbench's workload on each seed, which must send and take a cell in every cycle
WORKLOAD_SEEDS ?= 1 $(shell seq 21 40)
check-workload-seeds:
	@bash tests/workload_sweep.sh --seeds "$(WORKLOAD_SEEDS)"

# Run the workload once on 200 further seeds at a netlist freeze; nothing is tuned on them, so
# they stay out of checks and are reported as they come out
FREEZE_SEEDS = $(shell seq 101 300)
.PHONY: check-freeze-seeds
check-freeze-seeds:
	@bash tests/workload_sweep.sh --seeds "$(FREEZE_SEEDS)" --logs $(CHECKS_BUILD)/freeze_seeds

# Run the testbench's rate phases, each of which must take and send a cell in every cycle of its
# windows or meet its latency
check-rate-phases:
	@bash tests/rate_phases.sh

# Run each check on small bad inputs, which must fail
check-bad-cases: $(KIT_MODEL_FILES)
	@SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODEL_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  checks/tests/bad_cases.sh $(CHECKS_BUILD)/bad_cases

# Bad cases that also need the sign-off's layouts
check-bad-cases-layouts: $(KIT_MODEL_FILES)
	@LAYOUT_CASES=1 SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODEL_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  checks/tests/bad_cases.sh $(CHECKS_BUILD)/bad_cases

# Time the whole design flat, from every level's final netlist and the parasitics that the sign-off
# extracted from its layout, in each mode and corner
FLAT_MODES = func shift capture
FLAT_CORNERS = slow fast
FLAT_BUILD = $(CHECKS_BUILD)/flat
FLAT_RUNS ?= $(SIGNOFF_REPORTS)
flat_spef = $(FLAT_RUNS)/$(1)/parasitics/$$(case $$corner in slow) echo SS;; fast) echo FF;; *) echo TT;; esac).spef
check-flat:
	@mkdir -p $(FLAT_BUILD)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "flat timing: $$mode, $$corner corner"; \
	    rm -f $(FLAT_BUILD)/$${mode}_$$corner.txt; \
	    MODE=$$mode CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) FLAT_REPORT=$(FLAT_BUILD)/$${mode}_$$corner \
	      FLAT_NETLISTS="$(foreach level,$(CHECK_LEVELS),$(FLAT_RUNS)/$(level)/layout/final.v)" \
	      FLAT_SPEF_tridacna_rb=$(call flat_spef,tridacna_rb) \
	      FLAT_SPEF_bank_slice=$(call flat_spef,bank_slice) \
	      FLAT_SPEF_replay_ctrl=$(call flat_spef,replay_ctrl) \
	      $(LAYOUT) checks/flat_timing.tcl > $(FLAT_BUILD)/$${mode}_$$corner.log 2>&1 || \
	      { tail -n 5 $(FLAT_BUILD)/$${mode}_$$corner.log; rm -f $(FLAT_BUILD)/$${mode}_$$corner.txt; }; \
	    if [ -f $(FLAT_BUILD)/$${mode}_$$corner.txt ]; then cat $(FLAT_BUILD)/$${mode}_$$corner.txt; \
	    else echo "FAIL flat timing $$mode $$corner: no result"; status=1; fi; \
	    grep -q '^PASS' $(FLAT_BUILD)/$${mode}_$$corner.txt 2>/dev/null || status=1; \
	  done; \
	done; \
	exit $$status

# Setup of each level alone and of the whole design at the B0 period, on the A0 layouts at the slow
# corner in the functional mode, with the failing ends grouped by the register banks and ports of
# their worst paths
B0_PERIOD ?= 941
B0_GAP_BUILD = $(CHECKS_BUILD)/b0
B0_LEVELS = $(CHECK_LEVELS) flat
b0-gap:
	@mkdir -p $(B0_GAP_BUILD)
	@status=0; \
	for level in $(B0_LEVELS); do \
	  echo "B0 gap: $$level at $(B0_PERIOD) ps"; \
	  rm -f $(B0_GAP_BUILD)/$$level.txt; \
	  GAP_LEVEL=$$level GAP_PERIOD=$(B0_PERIOD) GAP_REPORT=$(abspath $(B0_GAP_BUILD))/$$level PLATFORM_DIR=$(PLATFORM_DIR) \
	    FLAT_RUNS=$(FLAT_RUNS) GAP_VIEWS=build/flow \
	    FLAT_NETLISTS="$(foreach level,$(CHECK_LEVELS),$(FLAT_RUNS)/$(level)/layout/final.v)" \
	    FLAT_SPEF_tridacna_rb=$(FLAT_RUNS)/tridacna_rb/parasitics/SS.spef \
	    FLAT_SPEF_bank_slice=$(FLAT_RUNS)/bank_slice/parasitics/SS.spef \
	    FLAT_SPEF_replay_ctrl=$(FLAT_RUNS)/replay_ctrl/parasitics/SS.spef \
	    $(LAYOUT) checks/b0_gap.tcl > $(B0_GAP_BUILD)/$$level.log 2>&1 || \
	    { tail -n 5 $(B0_GAP_BUILD)/$$level.log; rm -f $(B0_GAP_BUILD)/$$level.txt; }; \
	  if grep -q '^B0 gap .*WNS -\?[0-9.]\+ ps, TNS -\?[0-9.]\+ ns, [0-9]\+ failing ends' $(B0_GAP_BUILD)/$$level.txt 2>/dev/null; then \
	    cat $(B0_GAP_BUILD)/$$level.txt; head -n 6 $(B0_GAP_BUILD)/$$level.classes.txt; \
	  else echo "FAIL B0 gap $$level: no result"; status=1; fi; \
	done; \
	exit $$status

# Placed cells of each level by cause, from the synthesized netlist and every stage's database
size-breakdown:
	@LAYOUT="$(LAYOUT)" python3 checks/size_breakdown.py --flow build/flow --build $(CHECKS_BUILD)/size

# Hold slack behind every hold buffer, at each level alone and flat at both corners, and the buffers
# that neither needs
HOLD_BUILD = $(CHECKS_BUILD)/hold
hold-need: size-breakdown
	@mkdir -p $(HOLD_BUILD)
	@for level in $(CHECK_LEVELS) flat; do \
	  for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "hold: $$level, $$mode, $$corner corner"; \
	    HOLD_LEVEL=$$level HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_REPORT=$(HOLD_BUILD)/$${level}_$${mode}_$$corner.txt HOLD_VIEWS=build/flow \
	      FLAT_RUNS=$(FLAT_RUNS) PLATFORM_DIR=$(PLATFORM_DIR) \
	      FLAT_NETLISTS="$(foreach level,$(CHECK_LEVELS),$(FLAT_RUNS)/$(level)/layout/final.v)" \
	      FLAT_SPEF_tridacna_rb=$(call flat_spef,tridacna_rb) \
	      FLAT_SPEF_bank_slice=$(call flat_spef,bank_slice) \
	      FLAT_SPEF_replay_ctrl=$(call flat_spef,replay_ctrl) \
	      $(LAYOUT) checks/hold_need.tcl > $(HOLD_BUILD)/$${level}_$${mode}_$$corner.log 2>&1 || \
	      { tail -n 5 $(HOLD_BUILD)/$${level}_$${mode}_$$corner.log; rm -f $(HOLD_BUILD)/$${level}_$${mode}_$$corner.txt; }; \
	  done; \
	  done; \
	done
	@python3 checks/hold_need.py --build $(CHECKS_BUILD)

# Static IR drop of the top, with each partition's current spread over its supply pins as its cells draw
# it, from the sign-off's layout and power reports
IR_BUILD = $(CHECKS_BUILD)/ir
IR_LAYOUT ?= $(SIGNOFF_REPORTS)/tridacna_rb/layout/final.def
IR_SOURCES ?= signoff/tridacna_rb.bumps.toml
IR_LIMITS ?= signoff/tridacna_rb.limits.toml
IR_LIMIT ?=
# Supply of the kit's typical corner
IR_VOLTS ?= 0.70
IR_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef $(CHECK_LEFS)
check-ir:
	@LAYOUT="$(LAYOUT)" python3 checks/top_ir.py --layout $(IR_LAYOUT) $(addprefix --lef ,$(IR_LEFS)) \
	  --top-power $(SIGNOFF_REPORTS)/tridacna_rb/power/instances.tsv \
	  $(foreach block,$(CHECK_PARTITIONS),--partition-def $(block)=$(CHECK_DEF_$(block)) \
	    --partition-power $(block)=$(SIGNOFF_REPORTS)/$(block)/power/instances.tsv \
	    --partition-abstract $(block)=build/flow/$(block)/views/$(block).lef \
	    --partition-limits $(block)=signoff/$(block).limits.toml \
	    --partition-report $(block)=$(SIGNOFF_REPORTS)/$(block)/report.json) \
	  --sources $(IR_SOURCES) --limits $(IR_LIMITS) $(if $(IR_LIMIT),--limit $(IR_LIMIT)) --volts $(IR_VOLTS) \
	  --resistances $(PLATFORM_DIR)/setRC.tcl --build $(IR_BUILD) $(IR_OPTIONS)

# The same grid with the current that the sign-off's solution sends into the centre of each
# partition strap, its lumped model, for comparison with its figure; it gives the drop, no verdict
.PHONY: ir-lumped
ir-lumped:
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-ir IR_BUILD=$(CHECKS_BUILD)/ir_lumped \
	  IR_OPTIONS="--lumped $(SIGNOFF_REPORTS)/tridacna_rb/ir"
