# Clock-net slews of the routed layout on estimated wires against sign-off's extraction, at SS
#
# make clock-estimate CLOCK_ESTIMATE_SOURCE=<build folder of the layout>
# One OpenROAD session estimates the clock nets with the flow's wire values and with
# CLOCK_ESTIMATE_WIRE_RC, then reads the SPEF; the Python step compares them per pin and per net.

CLOCK_ESTIMATE_SOURCE   ?= $(BUILD)
CLOCK_ESTIMATE_DEF      ?= $(CLOCK_ESTIMATE_SOURCE)/flow/results/asap7/$(TOP)/eco/6_final.def
CLOCK_ESTIMATE_SPEF     ?= $(CLOCK_ESTIMATE_SOURCE)/signoff/$(TOP)/parasitics/SS.spef
CLOCK_ESTIMATE_LIB_DIR  ?= $(CLOCK_ESTIMATE_SOURCE)/kit/lib
CLOCK_ESTIMATE_LAYER_RC ?= $(CLOCK_ESTIMATE_SOURCE)/kit/layer_rc.tcl
CLOCK_ESTIMATE_OUT      ?= $(BUILD)/clock_estimate

# Clock wire values per um of Steiner length (kohm, fF), fitted to release 1.2's trunk nets:
# coupling included, vias spread over the length.
CLOCK_ESTIMATE_WIRE_RC  ?= -h_resistance 0.0198 -h_capacitance 0.206 -v_resistance 0.0198 -v_capacitance 0.152

CLOCK_ESTIMATE_CASE = $(FLOW_ROOT)/tests/cases/clock_estimate_unparsed.spef.txt

.PHONY: clock-estimate clock-estimate-case

# Sign-off's mode constraints, so FLOW_SCAN_FREE is taken out of the session's environment
clock-estimate:
	rm -rf $(CLOCK_ESTIMATE_OUT)
	mkdir -p $(CLOCK_ESTIMATE_OUT)
	cd $(FLOW_ROOT) && env -u FLOW_SCAN_FREE ESTIMATE_DEF=$(CLOCK_ESTIMATE_DEF) ESTIMATE_SPEF=$(CLOCK_ESTIMATE_SPEF) \
	  ESTIMATE_LIB_DIR=$(CLOCK_ESTIMATE_LIB_DIR) ESTIMATE_LAYER_RC=$(CLOCK_ESTIMATE_LAYER_RC) \
	  ESTIMATE_OUT=$(CLOCK_ESTIMATE_OUT) ESTIMATE_CORRECTED="$(CLOCK_ESTIMATE_WIRE_RC)" \
	  openroad -exit -no_init scripts/clock_estimate.tcl > $(CLOCK_ESTIMATE_OUT)/clock_estimate.log 2>&1; \
	  status=$$?; grep -h '^clock_estimate\|FAIL\|Error' $(CLOCK_ESTIMATE_OUT)/clock_estimate.log; \
	  grep -q '^clock_estimate: .* clock nets written' $(CLOCK_ESTIMATE_OUT)/clock_estimate.log && exit $$status; exit 1
	python3 $(FLOW_ROOT)/scripts/clock_estimate.py --tables $(CLOCK_ESTIMATE_OUT) \
	  --def $(CLOCK_ESTIMATE_DEF) --spef $(CLOCK_ESTIMATE_SPEF)

# The comparison on a SPEF whose clock net has a line that it can't read: it must fail there
clock-estimate-case:
	test -f $(CLOCK_ESTIMATE_OUT)/pins.tsv || (echo "clock-estimate-case: run make clock-estimate first"; exit 1)
	mkdir -p $(CLOCK_ESTIMATE_OUT)/case
	python3 $(FLOW_ROOT)/scripts/clock_estimate.py --tables $(CLOCK_ESTIMATE_OUT) --def $(CLOCK_ESTIMATE_DEF) \
	  --spef $(CLOCK_ESTIMATE_CASE) --out $(CLOCK_ESTIMATE_OUT)/case > $(CLOCK_ESTIMATE_OUT)/case/case.log 2>&1; got=$$?; \
	want=$$(sed -n 's|^// expect ||p' $(CLOCK_ESTIMATE_CASE)); cat $(CLOCK_ESTIMATE_OUT)/case/case.log; \
	if [ "$$got" = 1 ] && grep -qF "$$want" $(CLOCK_ESTIMATE_OUT)/case/case.log; then \
	  echo "PASS clock estimate case $(notdir $(CLOCK_ESTIMATE_CASE)): exit $$got, $$want"; \
	else echo "FAIL clock estimate case $(notdir $(CLOCK_ESTIMATE_CASE)): exit $$got, wanted 1 and '$$want'"; exit 1; fi
