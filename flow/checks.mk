# Checks of the flow's output: the CI gate, the floorplan and scan rules, the early sign-off
# and the equivalence check. Included by the top Makefile after flow/flow.mk.

include $(FLOW_ROOT)/tools/equiv.mk

GATE_STAGE ?= final
# The routed layout's last hold misses are fixed by the ECO stage (make eco), whose final report
# then gives the slack that the gate judges
GATE_TIMING_VARIANT ?= eco
GATE_CASES  = $(FLOW_ROOT)/tests/cases/flow_gate
EARLY_DEF  ?= $(RESULTS)/3_place.def
CHECK_DEF  ?= $(lastword $(wildcard $(RESULTS)/3_place.def $(RESULTS)/6_final.def))

.PHONY: gate gate-cases check-floorplan check-floorplan-cases early clock-report clock-slew

# The layout is timed with the late kit update's Liberty and wire values, as the flow built it
export CHECK_LIB_DIR   = $(FLOW_KIT)/lib
export CHECK_LAYER_RC  = $(FLOW_KIT)/layer_rc.tcl

FINAL_DEF  ?= $(RESULTS)/6_final.def
FINAL_SPEF ?= $(RESULTS)/6_final.spef
CHECK_LOGS  = $(BUILD)/checks

# Clock-pin slew limit at every corner (ps), sign-off's typical-corner bar for ASAP7, also held at SS
CLOCK_SLEW_LIMIT_PS ?= 60

# Logs, metrics and one session a mode on the last database of GATE_STAGE
gate:
	python3 $(FLOW_ROOT)/scripts/flow_gate.py --work $(FLOW_WORK) --stage $(GATE_STAGE) \
	  $(if $(filter final,$(GATE_STAGE)),--timing-variant $(GATE_TIMING_VARIANT)) \
	  --pending $(FLOW_ROOT)/signoff/pending --pnr $(PNR_EXE) --keep $(BUILD)/gate \
	  --sdc func=$(FLOW_ROOT)/flow/constraints/func.sdc --sdc shift=$(FLOW_ROOT)/flow/constraints/shift.sdc

# The gate on hand-made inputs, each of which must give its expected verdict
gate-cases:
	sh $(FLOW_ROOT)/scripts/run_gate_cases.sh $(GATE_CASES) $(BUILD)/gate_cases

check-floorplan:
	test -n "$(CHECK_DEF)" || (echo "check-floorplan: no placed or final DEF in $(RESULTS)"; exit 1)
	cd $(FLOW_ROOT) && CHECK_DEF=$(CHECK_DEF) openroad -exit -no_init scripts/check_floorplan.tcl

# The check on a macro list with one macro moved: that macro must fail, and only it
FLOORPLAN_CASE = $(FLOW_ROOT)/tests/cases/macros_moved.txt
check-floorplan-cases:
	test -n "$(CHECK_DEF)" || (echo "check-floorplan-cases: no placed or final DEF in $(RESULTS)"; exit 1)
	mkdir -p $(CHECK_LOGS)
	cd $(FLOW_ROOT) && CHECK_DEF=$(CHECK_DEF) CHECK_MACRO_REFERENCE=$(FLOORPLAN_CASE) \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_LOGS)/floorplan_case.log 2>&1; got=$$?; \
	want=$$(sed -n 's/^# expect //p' $(FLOORPLAN_CASE)); \
	failed=$$(grep '^FAIL macro_place' $(CHECK_LOGS)/floorplan_case.log); echo "$$failed"; \
	if [ "$$got" = 1 ] && [ "$$(echo "$$failed" | grep -c .)" = 1 ] && echo "$$failed" | grep -qF "$$want"; then \
	  echo "PASS floorplan case $(notdir $(FLOORPLAN_CASE)): exit $$got, $$want"; \
	else echo "FAIL floorplan case $(notdir $(FLOORPLAN_CASE)): exit $$got, wanted 1 and only '$$want'"; exit 1; fi

# Abstract as compared with release 1.0's (signoff/reference). The writer's own version line
# is left out of both, so that an update of the router's binary alone does not count as a change.
REFERENCE_VIEWS = $(BUILD)/views/reference
views: $(REFERENCE_VIEWS)/$(TOP).lef
$(REFERENCE_VIEWS)/$(TOP).lef: $(BUILD)/views/$(TOP).lef
	mkdir -p $(@D)
	grep -v '^# generated-by:' $< > $@

# Constraints and taps of the placed design, without building it first
early:
	test -f $(EARLY_DEF) || (echo "early: $(EARLY_DEF) is missing"; exit 1)
	cd $(FLOW_ROOT) && signoff run signoff/$(TOP).toml --early $(EARLY_DEF) --out $(BUILD)/signoff/$(TOP).early

# Skew and insertion delay at the registers and macros, both corners
clock-report:
	mkdir -p $(CHECK_LOGS)
	cd $(FLOW_ROOT) && CHECK_DEF=$(FINAL_DEF) CHECK_SPEF_slow=$(FINAL_SPEF) CHECK_SPEF_fast=$(FINAL_SPEF) \
	  openroad -exit -no_init scripts/clock_report.tcl > $(CHECK_LOGS)/clock_report.log 2>&1; status=$$?; \
	  grep -v '^\[INFO' $(CHECK_LOGS)/clock_report.log | tail -40; exit $$status

# Slew at every clock pin, one corner and one mode a session, four sessions side by side
clock-slew:
	mkdir -p $(CHECK_LOGS)
	cd $(FLOW_ROOT) && pids=""; \
	for corner in slow fast; do for mode in func shift; do \
	  CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    CHECK_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) openroad -exit -no_init scripts/clock_slew.tcl \
	    > $(CHECK_LOGS)/clock_slew.$$corner.$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; done; status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h 'clock slew\|FAIL\|^over\|Error' $(CHECK_LOGS)/clock_slew.*.log; exit $$status
