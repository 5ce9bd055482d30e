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

# B0: each level built to its A0 GDS and views as for the sign-off, the ECO rounds on a copy of its
# routed database, the sign-off command on the partitions and then the top, and the flat timing of the
# whole design in the B0 functional mode and both test modes
SIGNOFF_B0_BUILD = build/signoff_b0
CHECKS_B0_BUILD = build/checks_b0
.PHONY: signoff-b0
signoff-b0:
	@status=0; \
	mkdir -p $(SIGNOFF_B0_BUILD); \
	for level in $(SIGNOFF_PARTITIONS) tridacna_rb; do \
	  rm -f $(SIGNOFF_B0_BUILD)/$$level.verdict; \
	  $(MAKE) --no-print-directory gds LEVEL=$$level THREADS=$(SIGNOFF_THREADS) || { status=1; continue; }; \
	  case " $(SIGNOFF_PARTITIONS) " in *" $$level "*) \
	    $(MAKE) --no-print-directory views LEVEL=$$level THREADS=$(SIGNOFF_THREADS) || { status=1; continue; };; esac; \
	  $(MAKE) --no-print-directory eco-b0 LEVEL=$$level || { status=1; continue; }; \
	  signoff run signoff/$${level}_b0.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_B0_BUILD)/$$level 2>&1 \
	    | tee $(SIGNOFF_B0_BUILD)/$$level.log || status=1; \
	  tail -n 1 $(SIGNOFF_B0_BUILD)/$$level.log > $(SIGNOFF_B0_BUILD)/$$level.verdict; \
	done; \
	mkdir -p $(CHECKS_B0_BUILD)/flat/b0; \
	$(MAKE) --no-print-directory check-flat FLAT_RUNS=$(SIGNOFF_B0_BUILD) FLAT_MODES="b0/func shift capture" \
	  CHECKS_BUILD=$(CHECKS_B0_BUILD) || status=1; \
	echo "B0 sign-off verdicts:"; \
	for level in $(SIGNOFF_PARTITIONS) tridacna_rb; do \
	  cat $(SIGNOFF_B0_BUILD)/$$level.verdict 2>/dev/null || echo "$$level: no B0 sign-off run"; \
	done; \
	exit $$status
