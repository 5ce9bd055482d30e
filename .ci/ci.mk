# Continuous integration

CI_BUILD = build/ci
CI_FLOW = $(CI_BUILD)/flow
CI_LEVELS = bank_slice replay_ctrl tridacna_rb

# The levels' function checks run side by side in the background while the other steps run in
# turn on CI_THREADS, 12 threads in all. The top's mutant check takes longest, so it gets the most
CI_LEVEL_THREADS_bank_slice = 2
CI_LEVEL_THREADS_replay_ctrl = 3
CI_LEVEL_THREADS_tridacna_rb = 4
CI_THREADS = 3
CI_LEVEL_STEPS = $(addprefix design-,$(CI_LEVELS))
CI_STEPS = lock place equiv $(addprefix early-,$(CI_LEVELS)) floorplan floorplan-test checks-test

SIGNOFF = signoff
FLOORPLAN_CHECK = openroad -no_splash -exit -threads $(CI_THREADS) scripts/check_floorplan.tcl
BAD_FLOORPLAN = tests/cases/floorplan_bad

.PHONY: ci ci-lock ci-equiv ci-floorplan ci-floorplan-test floorplan-check floorplan-check-test ci-checks-test

# Run every step in a make of its own, so that one failure stops none of the others
ci:
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_BUILD)/summary.txt
	@for step in $(CI_LEVEL_STEPS); do \
	  rm -f $(CI_BUILD)/$$step.status; \
	  echo "=== $$step started beside the other steps ($(CI_BUILD)/$$step.log)"; \
	  ( status=0; $(MAKE) --no-print-directory ci-$$step > $(CI_BUILD)/$$step.log 2>&1 || status=$$?; \
	    echo $$status > $(CI_BUILD)/$$step.status ) & \
	done; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step FLOW_BUILD=$(CI_FLOW) THREADS=$(CI_THREADS); then \
	    passed=$$((passed + 1)); \
	    echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); \
	    failures="$$failures $$step"; \
	    echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "=== waiting for $(CI_LEVEL_STEPS)"; \
	wait; \
	for step in $(CI_LEVEL_STEPS); do \
	  echo "=== $$step"; \
	  cat $(CI_BUILD)/$$step.log || true; \
	  if [ "$$(cat $(CI_BUILD)/$$step.status 2>/dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); \
	    echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); \
	    failures="$$failures $$step"; \
	    echo "=== $$step FAILED"; \
	  fi; \
	done; \
	if [ -n "$$failures" ]; then echo "Failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed" | tee $(CI_BUILD)/summary.txt; \
	[ $$failed -eq 0 ]

# Locked limits
ci-lock:
	$(SIGNOFF) lock

# Design description, testbench, coverage and mutant draws of each level; -v prints the
# caught counts of both draws
ci-design-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -v -j $(CI_LEVEL_THREADS_$*)

# Equivalence of the bank slice's scan-stitched netlist with the RTL
ci-equiv:
	$(MAKE) --no-print-directory equiv LEVEL=bank_slice

# DEF of a layout stage, which signoff and the floorplan check read
define stage_def
	STAGE_ODB=$(abspath $(FLOW_BUILD))/$(1)/$(2).odb STAGE_DEF=$(abspath $(FLOW_BUILD))/$(1)/$(2).def \
	  $(LAYOUT) .ci/write_def.tcl
endef

# Constraints and taps of the placed bank slice, and of the others' synthesized netlists
ci-early-bank_slice:
	$(MAKE) --no-print-directory place LEVEL=bank_slice
	$(call stage_def,bank_slice,5_place)
	$(SIGNOFF) run signoff/bank_slice.toml --early $(FLOW_BUILD)/bank_slice/5_place.def -j $(CI_THREADS)

ci-early-%:
	$(MAKE) --no-print-directory synth LEVEL=$*
	$(SIGNOFF) run signoff/$*.toml --early $(FLOW_BUILD)/$*/synth/$*.v -j $(CI_THREADS)

# Floorplan and scan targets of the bank slice
ci-floorplan: floorplan-check
floorplan-check:
	$(MAKE) --no-print-directory place LEVEL=bank_slice
	$(call stage_def,bank_slice,1_floorplan)
	$(call stage_def,bank_slice,5_place)
	@status=0; \
	LEVEL=bank_slice STAGE=floorplan DEF=$(FLOW_BUILD)/bank_slice/1_floorplan.def $(FLOORPLAN_CHECK) || status=1; \
	LEVEL=bank_slice STAGE=placed DEF=$(FLOW_BUILD)/bank_slice/5_place.def $(FLOORPLAN_CHECK) || status=1; \
	exit $$status

# The floorplan check must fail on a bad floorplan, and name each fault in it
ci-floorplan-test: floorplan-check-test
floorplan-check-test:
	@mkdir -p $(CI_BUILD)
	@status=0; \
	for stage in floorplan placed; do \
	  log=$(CI_BUILD)/floorplan_bad_$$stage.log; \
	  echo "Checking $(BAD_FLOORPLAN) at the $$stage stage, which must fail"; \
	  if FLOW_DIR=$(BAD_FLOORPLAN)/flow LEVEL=bank_slice STAGE=$$stage DEF=$(BAD_FLOORPLAN)/bank_slice.def \
	    $(FLOORPLAN_CHECK) > $$log 2>&1; then \
	    echo "Error: the check passed a bad floorplan ($$log)"; \
	    status=1; \
	  fi; \
	  case $$stage in \
	    floorplan) faults="settings utilization orientation keep-outs pins clock_pin layers";; \
	    placed) faults="settings orientation keep-outs pins clock_pin scan_chains layers";; \
	  esac; \
	  for fault in $$faults; do \
	    if grep -q "^FAIL $$fault:" $$log; then \
	      grep "^FAIL $$fault:" $$log; \
	    else \
	      echo "Error: no FAIL $$fault at the $$stage stage ($$log)"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# The project's own checks must fail on each of their bad cases
ci-checks-test:
	$(MAKE) --no-print-directory check-bad-cases CHECKS_BUILD=$(CI_BUILD)/checks
