# Checks of the flow's output: the CI gate, the floorplan and scan rules, the early sign-off
# and the equivalence check. Included by the top Makefile after flow/flow.mk.

include $(FLOW_ROOT)/tools/equiv.mk

GATE_STAGE ?= final
# The routed layout's last hold misses are fixed by the ECO stage (make eco), whose final report
# then gives the slack that the gate judges
GATE_TIMING_VARIANT ?= eco
GATE_CASES  = $(FLOW_ROOT)/tools/gate_cases
EARLY_DEF  ?= $(RESULTS)/3_place.def
CHECK_DEF  ?= $(lastword $(wildcard $(RESULTS)/3_place.def $(RESULTS)/6_final.def))

.PHONY: gate gate-cases check-floorplan check-floorplan-cases early clock-report clock-slew \
        clock-slew-cases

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
# Release 1.0's abstract marks clk and cfg_clk USE SIGNAL by mistake, so the copy maps their
# USE CLOCK back to USE SIGNAL. Those two lines are the only ones allowed to differ.
REFERENCE_VIEWS = $(VIEWS_DIR)/reference
REFERENCE_CLOCKS = clk cfg_clk
views: $(REFERENCE_VIEWS)/$(TOP).lef
$(REFERENCE_VIEWS)/$(TOP).lef: $(VIEWS_DIR)/$(TOP).lef
	mkdir -p $(@D)
	awk -v clocks="$(REFERENCE_CLOCKS)" ' \
	  BEGIN { split(clocks, names); for (i in names) clock[names[i]] = 1 } \
	  /^# generated-by:/ { next } \
	  /^  PIN / { pin = $$2 } \
	  /^  END / { pin = "" } \
	  (pin in clock) && /^    USE CLOCK ;$$/ { sub(/CLOCK/, "SIGNAL") } \
	  { print }' $< > $@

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

# Slew at every pin of the clock trees, against the clock pins' bar and the constraints'
# clock-path limit, one corner and one mode a session
CLOCK_SLEW_JOBS ?= 3
clock-slew:
	mkdir -p $(CHECK_LOGS)
	rm -f $(CHECK_LOGS)/clock_slew.*.log
	cd $(FLOW_ROOT) && for corner in slow typical fast; do for mode in func shift; do \
	  echo $$corner $$mode; done; done | xargs -n 2 -P $(CLOCK_SLEW_JOBS) sh -c \
	  'CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_CORNER=$$0 CHECK_MODE=$$1 \
	   CHECK_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) openroad -exit -no_init scripts/clock_slew.tcl \
	   > $(CHECK_LOGS)/clock_slew.$$0.$$1.log 2>&1'; status=$$?; \
	grep -h 'clock slew\|FAIL\|^tree\|^over\|Error' $(CHECK_LOGS)/clock_slew.*.log; \
	test $$(ls $(CHECK_LOGS)/clock_slew.*.log | wc -l) = 6 && exit $$status; exit 1

# The check on a tree whose clock pins are fast and whose one leaf buffer, at the end of a
# long wire, is slow: that buffer's input must be the only failure
CLOCK_SLEW_CASE = $(FLOW_ROOT)/tests/cases/clock_slew_long_wire
clock-slew-cases: $(FLOW_KIT_RECORD)
	mkdir -p $(CHECK_LOGS)
	cd $(FLOW_ROOT) && CHECK_DEF=$(CLOCK_SLEW_CASE)/layout.def CHECK_SDC=$(CLOCK_SLEW_CASE)/constraints.sdc \
	  CHECK_CORNER=slow CHECK_MODE=func CHECK_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	  openroad -exit -no_init scripts/clock_slew.tcl > $(CHECK_LOGS)/clock_slew_case.log 2>&1; got=$$?; \
	grep -h 'clock slew\|FAIL\|^over' $(CHECK_LOGS)/clock_slew_case.log; \
	want=$$(sed -n 's/^# expect fail //p' $(CLOCK_SLEW_CASE)/layout.def); \
	worst=$$(sed -n 's/^# expect worst //p' $(CLOCK_SLEW_CASE)/layout.def); \
	failed=$$(grep '^FAIL' $(CHECK_LOGS)/clock_slew_case.log); \
	if [ "$$got" = 1 ] && [ "$$(echo "$$failed" | grep -c .)" = 1 ] && echo "$$failed" | grep -qF "$$want" \
	  && grep -q "tree pins, worst .* at $$worst," $(CHECK_LOGS)/clock_slew_case.log; then \
	  echo "PASS clock slew case $(notdir $(CLOCK_SLEW_CASE)): exit $$got, $$want, worst at $$worst"; \
	else echo "FAIL clock slew case $(notdir $(CLOCK_SLEW_CASE)): exit $$got, wanted 1, only '$$want' and worst at $$worst"; \
	  exit 1; fi
