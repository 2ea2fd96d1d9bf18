# Spare-cell census of a layout: spares by master and class, their area, utilization with and
# without them, their reach from the logic and which are used. Included by the top Makefile
# after flow/flow.mk.

SPARE_DEF    ?= $(BUILD)/flow/results/asap7/$(TOP)/eco/6_final.def
SPARE_CENSUS ?= $(BUILD)/spares/census.txt
SPARE_CASES   = $(addprefix $(FLOW_ROOT)/tests/cases/,spare_reach_far.def spare_none.def spare_floating_clock.def)

# Reach targets (um): every logic cell within this distance of a spare of each master, by the
# class of its nearest island (plan, section Spare cells and metal-only changes)
SPARE_REACH_CONTROL_UM  = 30
SPARE_REACH_DATAPATH_UM = 30

SPARE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS    = $(foreach vt,L SL R,$(SPARE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64,$(SPARE_LEF_DIR)/$(macro).lef)
SPARE_CENSUS_CMD = python3 $(FLOW_ROOT)/scripts/spare_census.py $(addprefix --lef ,$(SPARE_LEFS)) \
                   --control-um $(SPARE_REACH_CONTROL_UM) --datapath-um $(SPARE_REACH_DATAPATH_UM)

.PHONY: spare-census spare-census-cases

spare-census:
	$(SPARE_CENSUS_CMD) --def $(SPARE_DEF) --out $(SPARE_CENSUS)

# Each hand-made case must fail with its expected exit status and verdict line, and its census,
# where one is written, must hold each expected text
SPARE_CASE_OUT = $(BUILD)/spares/cases
spare-census-cases:
	@mkdir -p $(SPARE_CASE_OUT)
	@status=0; for def in $(SPARE_CASES); do \
	  case=$$(basename $$def .def); census=$(SPARE_CASE_OUT)/$$case.txt; log=$(SPARE_CASE_OUT)/$$case.log; \
	  want=$$(sed -n 's/^# expect exit //p' $$def); \
	  line=$$(sed -n 's/^# expect line //p' $$def); \
	  $(SPARE_CENSUS_CMD) --def $$def --out $$census > $$log 2>&1; got=$$?; \
	  cat $$log; \
	  texts=ok; sed -n 's/^# expect census //p' $$def > $$log.expect; \
	  while IFS= read -r text; do grep -qF "$$text" $$census 2>/dev/null || texts="missing '$$text'"; done < $$log.expect; \
	  if [ -n "$$want" ] && [ "$$got" = "$$want" ] && grep -qF "$$line" $$log && [ "$$texts" = ok ]; then \
	    echo "PASS spare census case $$case: exit $$got, '$$line'"; \
	  else echo "FAIL spare census case $$case: exit $$got, wanted $$want and '$$line', census $$texts"; status=1; fi; \
	done; exit $$status
