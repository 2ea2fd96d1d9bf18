# Checks of the flow's output: the CI gate, the floorplan and scan rules, the early sign-off
# and the equivalence check. Included by the top Makefile after flow/flow.mk.

include $(FLOW_ROOT)/tools/equiv.mk

GATE_STAGE ?= route
GATE_CASES  = $(FLOW_ROOT)/tests/cases/flow_gate
EARLY_DEF  ?= $(RESULTS)/3_place.def
CHECK_DEF  ?= $(lastword $(wildcard $(RESULTS)/3_place.def $(RESULTS)/6_final.def))

.PHONY: gate gate-cases check-floorplan early

# Logs, metrics and one session a mode on the last database of GATE_STAGE
gate:
	python3 $(FLOW_ROOT)/scripts/flow_gate.py --work $(FLOW_WORK) --stage $(GATE_STAGE) \
	  --pending $(FLOW_ROOT)/signoff/pending --pnr $(PNR_EXE) --keep $(BUILD)/gate \
	  --sdc func=$(FLOW_ROOT)/flow/constraints/func.sdc --sdc shift=$(FLOW_ROOT)/flow/constraints/shift.sdc

# The gate on hand-made inputs, each of which must give its expected verdict
gate-cases:
	sh $(FLOW_ROOT)/scripts/run_gate_cases.sh $(GATE_CASES) $(BUILD)/gate_cases

check-floorplan:
	test -n "$(CHECK_DEF)" || (echo "check-floorplan: no placed or final DEF in $(RESULTS)"; exit 1)
	cd $(FLOW_ROOT) && CHECK_DEF=$(CHECK_DEF) openroad -exit -no_init scripts/check_floorplan.tcl

# Constraints and taps of the placed design, without building it first
early:
	test -f $(EARLY_DEF) || (echo "early: $(EARLY_DEF) is missing"; exit 1)
	cd $(FLOW_ROOT) && signoff run signoff/$(TOP).toml --early $(EARLY_DEF) --out $(BUILD)/signoff/$(TOP).early
