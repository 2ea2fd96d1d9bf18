# Formal proofs of the lane product

SBY ?= sby
TIME_LIMIT ?= 1800
BUILD ?= $(or $(TMPDIR),/tmp)/belfry-formal

HERE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: booth booth-bad tools

# A missing tool fails the proof instead of skipping it
tools:
	@for tool in $(SBY) yosys yosys-abc yosys-smtbmc z3; do \
	  command -v $$tool > /dev/null || { echo "$$tool not found"; exit 1; }; \
	done

# The survivor of the mutant check must be proved equivalent
booth: tools
	mkdir -p $(BUILD)
	if timeout $(TIME_LIMIT) $(SBY) -f -d $(BUILD)/booth $(HERE)/booth.sby survivor \
	     > $(BUILD)/booth.log 2>&1 \
	   && grep -q "DONE (PASS, rc=0)" $(BUILD)/booth.log; then \
	  echo "booth: proved"; grep "Property proved\|Elapsed clock" $(BUILD)/booth.log; \
	else \
	  echo "booth: FAILED, see $(BUILD)/booth.log"; tail -5 $(BUILD)/booth.log; \
	  exit 1; \
	fi

# A change that is not equivalent must fail the same proof
booth-bad: tools
	mkdir -p $(BUILD)
	if timeout $(TIME_LIMIT) $(SBY) -f -d $(BUILD)/booth_bad $(HERE)/booth.sby group011 \
	     > $(BUILD)/booth_bad.log 2>&1 \
	   && grep -q "DONE (FAIL, rc=0)" $(BUILD)/booth_bad.log \
	   && grep -q "Assert failed in booth_miter: same_product" $(BUILD)/booth_bad.log; then \
	  echo "booth-bad: failed as expected"; grep "Assert failed\|Elapsed clock" $(BUILD)/booth_bad.log; \
	else \
	  echo "booth-bad: the proof did not fail on same_product, see $(BUILD)/booth_bad.log"; \
	  tail -5 $(BUILD)/booth_bad.log; \
	  exit 1; \
	fi
