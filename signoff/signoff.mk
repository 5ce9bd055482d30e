# Sign-off of every level, from a clean checkout to GDS

SIGNOFF_THREADS ?= 8
SIGNOFF_PARTITIONS = bank_slice replay_ctrl
SIGNOFF_BUILD = build/signoff

.PHONY: signoff signoff-level views-all

# Build the level's GDS and views, then run the sign-off command on it; OPEN and PASS both go on,
# and the verdict line stays in build/signoff/LEVEL.verdict
signoff-level:
	$(MAKE) --no-print-directory gds LEVEL=$(SIGNOFF_LEVEL) THREADS=$(SIGNOFF_THREADS)
	$(if $(filter $(SIGNOFF_PARTITIONS),$(SIGNOFF_LEVEL)),$(MAKE) --no-print-directory views LEVEL=$(SIGNOFF_LEVEL) THREADS=$(SIGNOFF_THREADS))
	@mkdir -p $(SIGNOFF_BUILD)
	@status=0; signoff run signoff/$(SIGNOFF_LEVEL).toml -j $(SIGNOFF_THREADS) 2>&1 | tee $(SIGNOFF_BUILD)/$(SIGNOFF_LEVEL).log || status=$$?; \
	  tail -n 1 $(SIGNOFF_BUILD)/$(SIGNOFF_LEVEL).log > $(SIGNOFF_BUILD)/$(SIGNOFF_LEVEL).verdict; \
	  exit $$status

# Sign off the partitions first, since the top reads their runs, then the top, then the project's checks
signoff:
	@status=0; \
	for level in $(SIGNOFF_PARTITIONS) tridacna_rb; do \
	  $(MAKE) --no-print-directory signoff-level SIGNOFF_LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	echo "Sign-off verdicts:"; cat $(foreach level,$(SIGNOFF_PARTITIONS) tridacna_rb,$(SIGNOFF_BUILD)/$(level).verdict); \
	exit $$status

# Collect the hand-off views of each level: GDS, LEF and Liberty of the partitions, netlist,
# parasitics of each corner and the constraints of each mode
HANDOFF = build/handoff
.PHONY: handoff
handoff:
	@for level in $(SIGNOFF_PARTITIONS) tridacna_rb; do \
	  $(MAKE) --no-print-directory gds LEVEL=$$level THREADS=$(SIGNOFF_THREADS) || exit 1; \
	  case " $(SIGNOFF_PARTITIONS) " in *" $$level "*) \
	    $(MAKE) --no-print-directory views LEVEL=$$level THREADS=$(SIGNOFF_THREADS) || exit 1;; esac; \
	  mkdir -p $(HANDOFF)/$$level/sdc; \
	  cp build/flow/$$level/final.gds build/flow/$$level/final.v build/flow/$$level/final_*.spef $(HANDOFF)/$$level/; \
	  if [ -d build/flow/$$level/views ]; then cp build/flow/$$level/views/* $(HANDOFF)/$$level/; fi; \
	  cp constraints/$$level/*.sdc $(HANDOFF)/$$level/sdc/; \
	  echo "$$level: hand-off views in $(HANDOFF)/$$level"; \
	done

# Write the top's IR feed points under the bumps from its final DEF; the file is committed
.PHONY: bump-sources
bump-sources:
	$(MAKE) --no-print-directory final LEVEL=tridacna_rb THREADS=$(SIGNOFF_THREADS)
	python3 signoff/bump_sources.py build/flow/tridacna_rb/final.def signoff/tridacna_rb.bumps.toml
