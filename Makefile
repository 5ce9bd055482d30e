# Tridacna-RB synthesis and layout

LEVEL ?= bank_slice

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# Clear the level settings that a calling make exports for its own level, so that a level built
# from make signoff or make handoff gets the same settings as one built alone
KEEP_PORT_BUFFERS :=
SETUP_AREA_PRICE :=
HOLD_MISSED_ONLY :=
SRAM_HOLD_MARGIN :=
INPUT_HOLD_MARGIN :=
SLVT_TARGET :=
SETUP_MARGIN :=
ROUTING_LAYER_ADJUSTMENT :=
HOLD_MARGIN :=
SYNTH_EFFORT :=
include flow/$(LEVEL)/config.mk

FLOW_BUILD ?= build/flow
RESULTS = $(abspath $(FLOW_BUILD))/$(LEVEL)
STAMPS = $(RESULTS)/stamps
COMMON = flow/common
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Sources: the packages and the level's module; synthesis finds every other module in the file of
# its name under rtl/, so a level reads no file that it doesn't use; the SRAM models under
# rtl/macros are for simulation only
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) rtl/$(LEVEL).sv
RTL_LIBRARY = rtl
SDC ?= constraints/$(LEVEL)/func.sdc
SDC_FILES = $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc))

# Cells without a scan twin, and the platform's weakest sizes
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

export LEVEL RESULTS PLATFORM_DIR SRAM_CELLS BLOCKS SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY
export SYNTH_EFFORT ROUTING_LAYER_ADJUSTMENT DONT_USE_CELLS THREADS LAYOUT_HOOKS KEEP_PORT_BUFFERS SETUP_AREA_PRICE HOLD_MISSED_ONLY SRAM_HOLD_MARGIN SLVT_TARGET SETUP_MARGIN HOLD_MARGIN
export FLOW_DIR = $(CURDIR)/flow
export SDC_FILE = $(abspath $(SDC))
export NETLIST = $(RESULTS)/synth/$(LEVEL).v
export SYNCHRONIZERS = $(RESULTS)/synth/synchronizers.txt
export ABSTRACTS = $(abspath $(FLOW_BUILD))

.PHONY: all synth floorplan global-place place cts route eco final gds abstract views place-check ci-place equiv picture picture-final clean FORCE
all: place

synth: $(NETLIST)
floorplan: $(RESULTS)/1_floorplan.odb
global-place: $(RESULTS)/4_scan_stitch.odb
place: $(RESULTS)/5_place.odb
cts: $(RESULTS)/6_cts.odb
route: $(RESULTS)/8_detail_route.odb
eco: $(RESULTS)/9_eco.odb
final: $(RESULTS)/final.odb
gds: $(RESULTS)/final.gds
abstract: $(RESULTS)/abstract/$(LEVEL).lef
views: $(RESULTS)/views/$(LEVEL).lef

# Write the hash of a stage's inputs, and touch the stamp only when the hash changes,
# so that a stage reruns for new content and never for a new date
# $(1): files that the stage reads, $(2): settings that change its result
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Show a run's own progress lines and errors, keeping the whole log
define progress
tee $(RESULTS)/logs/$(1).log | { grep --line-buffered -E '^([A-Z][a-z]|\[ERROR|ERROR)' || true; }
endef

# Run one layout stage script
define layout_stage
	@mkdir -p $(RESULTS)/logs
	@echo "$(LEVEL): $(1)"
	@rm -f $@
	@start=$$SECONDS; $(LAYOUT) $(FLOW_DIR)/common/$(1).tcl 2>&1 | $(call progress,$(1)); \
	  echo "$(LEVEL): $(1) done in $$((SECONDS - start)) s"
endef

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard $(RTL_LIBRARY)/*.sv) $(SDC_FILES) tools/synth.tcl,$(SYNTH_VERSION) $(LEVEL) $(SRAM_CELLS) $(BLOCKS) $(DONT_USE_CELLS) $(SYNTH_EFFORT))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(RESULTS)/synth $(RESULTS)/logs
	@echo "$(LEVEL): synthesis"
	@rm -f $@
	@SYNTH_OUT=$(RESULTS)/synth SYNTH_RTL="$(abspath $(RTL_FILES))" SYNTH_LIBRARY=$(abspath $(RTL_LIBRARY)) SYNTH_SDC=$(SDC_FILE) SYNTH_BOXES="$(BLOCKS)" \
	  $(SYNTHESIZE) $(LEVEL) 2>&1 | $(call progress,synth)
	@cat $(RESULTS)/synth/threshold.txt

# Floorplan, taps, grid and pins; the top places the partitions' views, those of the routed
# partitions or, with PARTITION_VIEWS=abstract, the placed ones for an early run, and the controller
# reads the bank slice's placed abstract to line up its request pins
export PARTITION_VIEWS ?= views
BLOCK_VIEWS = $(foreach block,$(BLOCKS),$(abspath $(FLOW_BUILD))/$(block)/$(PARTITION_VIEWS)/$(block).lef) \
  $(foreach block,$(NEIGHBOURS),$(abspath $(FLOW_BUILD))/$(block)/abstract/$(block).lef)
$(BLOCK_VIEWS): FORCE
	@unset RTL_FILES SDC KEEP_PORT_BUFFERS SETUP_AREA_PRICE HOLD_MISSED_ONLY SRAM_HOLD_MARGIN INPUT_HOLD_MARGIN SLVT_TARGET SETUP_MARGIN HOLD_MARGIN; MAKEFLAGS= $(MAKE) --no-print-directory $(notdir $(patsubst %/,%,$(dir $@))) \
	  LEVEL=$(notdir $(basename $@)) FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS)

$(STAMPS)/floorplan: $(NETLIST) $(BLOCK_VIEWS) FORCE
	$(call stamp,$(NETLIST) $(SDC_FILES) $(BLOCK_VIEWS) $(BLOCK_VIEWS:.lef=_slow.lib) $(COMMON)/setup.tcl $(COMMON)/floorplan.tcl $(COMMON)/pins.tcl $(COMMON)/partition_row.tcl \
	  $(COMMON)/partition_grid.tcl $(wildcard flow/$(LEVEL)/*.tcl),$(LAYOUT_VERSION) $(SRAM_CELLS) $(DONT_USE_CELLS))

$(RESULTS)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call layout_stage,floorplan)

# Scan flops in place of plain ones
$(STAMPS)/scan_swap: $(RESULTS)/1_floorplan.odb FORCE
	$(call stamp,$(STAMPS)/floorplan $(SYNCHRONIZERS) $(COMMON)/setup.tcl $(COMMON)/scan_swap.tcl)

$(RESULTS)/2_scan_swap.odb: $(STAMPS)/scan_swap
	$(call layout_stage,scan_swap)

# Global placement
$(STAMPS)/global_place: $(RESULTS)/2_scan_swap.odb FORCE
	$(call stamp,$(STAMPS)/scan_swap $(COMMON)/setup.tcl $(COMMON)/global_place.tcl $(wildcard tools/hooks/global_place.tcl),$(PLACE_DENSITY) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(RESULTS)/3_global_place.odb: $(STAMPS)/global_place
	$(call layout_stage,global_place)

# Scan chains by location
$(STAMPS)/scan_stitch: $(RESULTS)/3_global_place.odb FORCE
	$(call stamp,$(STAMPS)/global_place $(COMMON)/setup.tcl $(COMMON)/pins.tcl $(COMMON)/scan_stitch.tcl $(wildcard flow/$(LEVEL)/scan_pins.tcl))

$(RESULTS)/4_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call layout_stage,scan_stitch)

# Repair and legalization
$(STAMPS)/place: $(RESULTS)/4_scan_stitch.odb FORCE
	$(call stamp,$(STAMPS)/scan_stitch $(COMMON)/setup.tcl $(COMMON)/place.tcl $(wildcard tools/hooks/repair.tcl),$(KEEP_PORT_BUFFERS) $(SETUP_AREA_PRICE))

$(RESULTS)/5_place.odb: $(STAMPS)/place
	$(call layout_stage,place)
	@cat $(RESULTS)/reports/place_summary.txt

# Clock tree, with setup and hold repaired at the slow and fast corners
$(STAMPS)/cts: $(RESULTS)/5_place.odb FORCE
	$(call stamp,$(STAMPS)/place $(COMMON)/setup.tcl $(COMMON)/cts.tcl $(wildcard tools/hooks/clock_tree.tcl tools/hooks/repair.tcl flow/$(LEVEL)/clock_tree.tcl flow/$(LEVEL)/repair.tcl),$(KEEP_PORT_BUFFERS) $(SETUP_AREA_PRICE) $(if $(wildcard flow/$(LEVEL)/repair.tcl),$(INPUT_HOLD_MARGIN)) $(SETUP_MARGIN))

$(RESULTS)/6_cts.odb: $(STAMPS)/cts
	$(call layout_stage,cts)

# Global routing, with repair on the routed wires
$(STAMPS)/global_route: $(RESULTS)/6_cts.odb FORCE
	$(call stamp,$(STAMPS)/cts $(COMMON)/setup.tcl $(COMMON)/global_route.tcl $(wildcard tools/hooks/repair.tcl flow/$(LEVEL)/repair.tcl),$(KEEP_PORT_BUFFERS) $(SETUP_AREA_PRICE) $(if $(wildcard flow/$(LEVEL)/repair.tcl),$(INPUT_HOLD_MARGIN)) $(HOLD_MISSED_ONLY) $(SRAM_HOLD_MARGIN) $(SETUP_MARGIN))

$(RESULTS)/7_global_route.odb: $(STAMPS)/global_route
	$(call layout_stage,global_route)

# Detailed routing, which stops on any violation
$(STAMPS)/detail_route: $(RESULTS)/7_global_route.odb FORCE
	$(call stamp,$(STAMPS)/global_route $(COMMON)/setup.tcl $(COMMON)/detail_route.tcl)

$(RESULTS)/8_detail_route.odb: $(STAMPS)/detail_route
	$(call layout_stage,detail_route)

# Timing ECO on the routed design, which changes nothing where timing is met
$(STAMPS)/eco: $(RESULTS)/8_detail_route.odb FORCE
	$(call stamp,$(STAMPS)/detail_route $(COMMON)/setup.tcl $(COMMON)/eco.tcl $(wildcard tools/hooks/repair.tcl flow/$(LEVEL)/repair.tcl),$(KEEP_PORT_BUFFERS) $(SETUP_AREA_PRICE) $(if $(wildcard flow/$(LEVEL)/repair.tcl),$(INPUT_HOLD_MARGIN)) $(HOLD_MISSED_ONLY) $(SRAM_HOLD_MARGIN) $(SLVT_TARGET) $(SETUP_MARGIN) $(HOLD_MARGIN))

$(RESULTS)/9_eco.odb: $(STAMPS)/eco
	$(call layout_stage,eco)

# Fill, final database, netlist and parasitics
$(STAMPS)/final: $(RESULTS)/9_eco.odb FORCE
	$(call stamp,$(STAMPS)/eco $(COMMON)/setup.tcl $(COMMON)/final.tcl)

$(RESULTS)/final.odb: $(STAMPS)/final
	$(call layout_stage,final)

# GDS from the final DEF and the cells' layouts; the top takes in the partitions' GDS
BLOCK_GDS = $(foreach block,$(BLOCKS),$(abspath $(FLOW_BUILD))/$(block)/final.gds)
$(BLOCK_GDS): FORCE
	@unset RTL_FILES SDC KEEP_PORT_BUFFERS SETUP_AREA_PRICE HOLD_MISSED_ONLY SRAM_HOLD_MARGIN INPUT_HOLD_MARGIN SLVT_TARGET SETUP_MARGIN HOLD_MARGIN; MAKEFLAGS= $(MAKE) --no-print-directory gds LEVEL=$(notdir $(patsubst %/,%,$(dir $@))) \
	  FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS)

$(STAMPS)/gds: $(RESULTS)/final.odb $(BLOCK_GDS) FORCE
	$(call stamp,$(STAMPS)/final $(BLOCK_GDS) $(COMMON)/gds.py)

$(RESULTS)/final.gds: $(STAMPS)/gds
	@echo "$(LEVEL): GDS"
	@rm -f $@
	@$(MERGE_GDS) $(FLOW_DIR)/common/gds.py 2>&1 | $(call progress,gds)

# Abstract of a partition, one session for each corner: from the placement into abstract/, or from
# the routed partition into views/
define write_views
	@mkdir -p $(RESULTS)/$(2) $(RESULTS)/logs
	@rm -f $@
	@for corner in slow typical fast; do \
	  echo "$(LEVEL): $(2), $$corner corner"; \
	  VIEW_SOURCE=$(1) CORNER=$$corner $(LAYOUT) $(FLOW_DIR)/common/abstract.tcl 2>&1 | $(call progress,$(2)_$$corner); \
	done
endef

$(STAMPS)/abstract: $(RESULTS)/5_place.odb FORCE
	$(call stamp,$(STAMPS)/place $(COMMON)/setup.tcl $(COMMON)/abstract.tcl)

$(RESULTS)/abstract/$(LEVEL).lef: $(STAMPS)/abstract
	$(call write_views,place,abstract)

$(STAMPS)/views: $(RESULTS)/final.odb FORCE
	$(call stamp,$(STAMPS)/final $(COMMON)/setup.tcl $(COMMON)/abstract.tcl)

$(RESULTS)/views/$(LEVEL).lef: $(STAMPS)/views
	$(call write_views,final,views)

# Constraints of each mode for the hand-off, written from the final database, so that they load with
# the level's netlist and views alone
HANDOFF_MODES ?= func shift capture
.PHONY: handoff-sdc
handoff-sdc:
	@test -f $(RESULTS)/final.odb || { echo "$(LEVEL): no final database in $(RESULTS)"; exit 1; }
	@mkdir -p $(RESULTS)/logs
	@for mode in $(HANDOFF_MODES); do \
	  echo "$(LEVEL): constraints of $$mode"; \
	  log=$(RESULTS)/logs/sdc_$${mode//\//_}.log; \
	  MODE_SDC=$(abspath constraints/$(LEVEL)/$$mode.sdc) SDC_OUT=$(RESULTS)/sdc/$$mode.sdc \
	    $(LAYOUT) $(FLOW_DIR)/common/handoff_sdc.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	  grep '^Constraints ' $$log; \
	done

# Checks on the globally placed design, for CI: constraints, macros and supplies
place-check: $(RESULTS)/4_scan_stitch.odb
	@echo "$(LEVEL): placement checks"
	@$(LAYOUT_CHECK) $(FLOW_DIR)/common/check_place.tcl 2>&1 | $(call progress,check_place)

ci-place:
	$(MAKE) place-check LEVEL=bank_slice

# Equivalence of the scan-stitched netlist with the RTL; all its files stay in equiv/, and
# EQUIV_NETLIST points the check at another netlist
EQUIV = $(RESULTS)/equiv
EQUIV_NETLIST ?= $(EQUIV)/netlist/$(LEVEL).v
equiv: $(EQUIV)/verdict.txt

$(EQUIV)/stamps/write_netlist: $(RESULTS)/4_scan_stitch.odb FORCE
	@mkdir -p $(EQUIV)/stamps
	$(call stamp,$(STAMPS)/scan_stitch $(COMMON)/setup.tcl $(COMMON)/write_netlist.tcl,$(LAYOUT_VERSION))

$(EQUIV)/netlist/$(LEVEL).v: $(EQUIV)/stamps/write_netlist
	@mkdir -p $(EQUIV)/logs
	@echo "$(LEVEL): netlist for equivalence"
	@rm -f $@
	@$(LAYOUT) $(FLOW_DIR)/common/write_netlist.tcl > $(EQUIV)/logs/write_netlist.log 2>&1 || \
	  { tail -n 5 $(EQUIV)/logs/write_netlist.log; exit 1; }

$(EQUIV)/stamps/equiv: $(EQUIV_NETLIST) FORCE
	@mkdir -p $(EQUIV)/stamps
	$(call stamp,$(EQUIV_NETLIST) $(RTL_FILES) $(wildcard $(RTL_LIBRARY)/*.sv) $(SDC_FILES) $(EQUIVALENCE_FILES),$(SYNTH_VERSION) $(EQUIVALENCE_VERSION) $(LEVEL) $(SRAM_CELLS) $(BLOCKS) $(DONT_USE_CELLS) $(SYNTH_EFFORT))

$(EQUIV)/verdict.txt: $(EQUIV)/stamps/equiv
	@echo "$(LEVEL): equivalence"
	@rm -f $@
	@SYNTH_RTL="$(abspath $(RTL_FILES))" SYNTH_LIBRARY=$(abspath $(RTL_LIBRARY)) SYNTH_SDC=$(SDC_FILE) SYNTH_BOXES="$(BLOCKS)" \
	  $(EQUIVALENCE) $(abspath $(EQUIV_NETLIST))

# Picture of the placed level, and a smaller copy for the documents
picture: $(RESULTS)/5_place.odb
	@$(LAYOUT) $(FLOW_DIR)/common/write_def.tcl 2>&1 | $(call progress,write_def)
	@DEF=$(RESULTS)/picture.def IMAGE=$(RESULTS)/reports/$(LEVEL).png $(DRAW) $(FLOW_DIR)/common/picture.tcl > $(RESULTS)/logs/picture.log 2>&1
	@echo "Picture in $(RESULTS)/reports/$(LEVEL).png"
	@mkdir -p doc/images
	@$(call SHRINK,$(RESULTS)/reports/$(LEVEL).png,doc/images/$(LEVEL)_placed.png)
	@echo "Picture for the documents in doc/images/$(LEVEL)_placed.png"

# Picture of the routed level, and a smaller copy for the documents
picture-final: $(RESULTS)/final.odb
	@DEF=$(RESULTS)/final.def IMAGE=$(RESULTS)/reports/$(LEVEL)_final.png $(DRAW) $(FLOW_DIR)/common/picture.tcl \
	  > $(RESULTS)/logs/picture_final.log 2>&1
	@echo "Picture in $(RESULTS)/reports/$(LEVEL)_final.png"
	@mkdir -p doc/images
	@$(call SHRINK,$(RESULTS)/reports/$(LEVEL)_final.png,doc/images/$(LEVEL)_routed.png)
	@echo "Picture for the documents in doc/images/$(LEVEL)_routed.png"

clean:
	rm -rf $(RESULTS)

FORCE:

# Continuous integration steps
-include .ci/ci.mk
include model/model.mk
include checks/checks.mk
include signoff/signoff.mk
include eco/eco.mk
