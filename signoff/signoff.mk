# Sign-off of every level, from a clean checkout to GDS

SIGNOFF_THREADS ?= 8

# Extra options of each sign-off run, such as --record, which writes the run's figures to
# runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_PARTITIONS = bank_slice replay_ctrl
SIGNOFF_BUILD = build/signoff

.PHONY: signoff signoff-level views-all

# Build the level's GDS and views, then run the sign-off command on it; OPEN and PASS both go on,
# and the verdict line stays in build/signoff/LEVEL.verdict
signoff-level:
	$(MAKE) --no-print-directory gds LEVEL=$(SIGNOFF_LEVEL) THREADS=$(SIGNOFF_THREADS)
	$(if $(filter $(SIGNOFF_PARTITIONS),$(SIGNOFF_LEVEL)),$(MAKE) --no-print-directory views LEVEL=$(SIGNOFF_LEVEL) THREADS=$(SIGNOFF_THREADS))
	@mkdir -p $(SIGNOFF_BUILD)
	@status=0; signoff run signoff/$(SIGNOFF_LEVEL).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_BUILD)/$(SIGNOFF_LEVEL).log || status=$$?; \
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

# Hand-off of both revisions: for each level its GDS, LEF and Liberty views at each corner (the top's
# too), netlist, parasitics of each corner and the constraints of each mode as written from its final
# database, with a manifest. A0 comes from the flow's databases, B0 from the ECO's; each view is
# written in a session of its own
HANDOFF = build/handoff
HANDOFF_LEVELS = $(SIGNOFF_PARTITIONS) tridacna_rb
.PHONY: handoff handoff-a0 handoff-b0
handoff: handoff-a0 handoff-b0

handoff-a0:
	@set -e; for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory gds views LEVEL=$$level THREADS=$(SIGNOFF_THREADS); \
	  $(MAKE) --no-print-directory handoff-sdc LEVEL=$$level THREADS=$(SIGNOFF_THREADS); \
	  python3 scripts/handoff.py --revision A0 --level $$level --results build/flow/$$level \
	    --modes func shift capture --signoff $(SIGNOFF_BUILD)/$$level \
	    --out $(HANDOFF)/a0/$$level; \
	done

handoff-b0:
	@set -e; for level in $(HANDOFF_LEVELS); do \
	  test -f $(B0_BUILD)/$$level/final.odb || $(MAKE) --no-print-directory eco-b0 LEVEL=$$level; \
	  if [ ! -f $(B0_BUILD)/$$level/views/$$level.lef ]; then \
	    for corner in slow typical fast; do \
	      echo "$$level: B0 views at the $$corner corner"; \
	      $(MAKE) --no-print-directory b0-view LEVEL=$$level CORNER=$$corner; \
	    done; \
	  fi; \
	  $(MAKE) --no-print-directory handoff-sdc LEVEL=$$level FLOW_BUILD=$(B0_BUILD) HANDOFF_MODES="b0/func shift capture"; \
	  python3 scripts/handoff.py --revision B0 --level $$level --results $(B0_BUILD)/$$level \
	    --modes b0/func shift capture --signoff $(SIGNOFF_B0_BUILD)/$$level \
	    --out $(HANDOFF)/b0/$$level; \
	done

# One corner's view of a B0 database, for the top, whose ECO writes none
.PHONY: b0-view
b0-view:
	@$(B0_ENV) VIEW_SOURCE=final CORNER=$(CORNER) $(LAYOUT) $(FLOW_DIR)/common/abstract.tcl \
	  > $(B0_BUILD)/$(LEVEL)/logs/views_$(CORNER).log 2>&1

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
	  signoff run signoff/$${level}_b0.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_B0_BUILD)/$$level $(SIGNOFF_FLAGS) 2>&1 \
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
