# Hold buffers of the routed layout by stage, endpoint class, unit and lane stage
#
# make hold-buffers HOLD_SOURCE=<build folder of the layout>
# The router's sessions list the buffers of the clock tree and global route databases, which
# OpenROAD can't read. OpenROAD then times the final layout at FF, one session a mode, and
# functional mode at SS, where the late derate on a longer tree can make the hold requirement.

HOLD_SOURCE    ?= $(BUILD)
HOLD_DEF       ?= $(HOLD_SOURCE)/flow/results/asap7/$(TOP)/eco/6_final.def
HOLD_STAGE_DIR ?= $(HOLD_SOURCE)/flow/results/asap7/$(TOP)/base
HOLD_SPEF      ?= $(HOLD_SOURCE)/signoff/$(TOP)/parasitics/FF.spef
HOLD_SPEF_SS   ?= $(HOLD_SOURCE)/signoff/$(TOP)/parasitics/SS.spef
HOLD_LIB_DIR   ?= $(HOLD_SOURCE)/kit/lib
HOLD_SDC_DIR   ?= $(FLOW_ROOT)/flow/constraints
HOLD_OUT       ?= $(BUILD)/hold_buffers
# Hold margin that the repair is given in the clock tree and global route stages (ps)
HOLD_MARGIN    ?= 10

HOLD_PLATFORM = $(FLOW_HOME)/platforms/asap7
HOLD_LEFS     = $(HOLD_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(HOLD_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(HOLD_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64,$(HOLD_PLATFORM)/lef/$(macro).lef)
HOLD_CASE     = $(FLOW_ROOT)/tests/cases/hold_buffers_no_components.def

.PHONY: hold-buffers hold-buffers-case

# Sign-off's mode constraints, so FLOW_SCAN_FREE is taken out of the sessions' environment
hold-buffers:
	rm -rf $(HOLD_OUT)
	mkdir -p $(HOLD_OUT)
	cd $(FLOW_ROOT) && for stage in 4_1_cts 5_1_grt; do \
	  HOLD_STAGE_DB=$(HOLD_STAGE_DIR)/$$stage.odb HOLD_OUT=$(HOLD_OUT)/$$stage.txt \
	  $(PNR_EXE) -exit -no_init scripts/hold_buffers.tcl > $(HOLD_OUT)/$$stage.log 2>&1 & jobs="$$jobs $$!"; done; \
	  status=0; for job in $$jobs; do wait $$job || status=1; done; \
	  grep -h 'hold buffers in\|FAIL\|Error' $(HOLD_OUT)/4_1_cts.log $(HOLD_OUT)/5_1_grt.log; exit $$status
	cd $(FLOW_ROOT) && for mode in func shift; do \
	  env -u FLOW_SCAN_FREE HOLD_CORNER=FF HOLD_DEF=$(HOLD_DEF) HOLD_SPEF=$(HOLD_SPEF) HOLD_SDC=$(HOLD_SDC_DIR)/$$mode.sdc \
	  HOLD_LIB_DIR=$(HOLD_LIB_DIR) HOLD_OUT=$(HOLD_OUT)/$$mode \
	  openroad -exit -no_init scripts/hold_buffers.tcl > $(HOLD_OUT)/$$mode.log 2>&1 & jobs="$$jobs $$!"; done; \
	  status=0; for job in $$jobs; do wait $$job || status=1; done; \
	  grep -h '^hold\|^endpoints\|FAIL\|Error' $(HOLD_OUT)/func.log $(HOLD_OUT)/shift.log; \
	  grep -q 'hold_buffers: done' $(HOLD_OUT)/func.log && grep -q 'hold_buffers: done' $(HOLD_OUT)/shift.log && exit $$status; exit 1
	cd $(FLOW_ROOT) && env -u FLOW_SCAN_FREE HOLD_CORNER=SS HOLD_DEF=$(HOLD_DEF) HOLD_SPEF=$(HOLD_SPEF_SS) \
	  HOLD_SDC=$(HOLD_SDC_DIR)/func.sdc HOLD_LIB_DIR=$(HOLD_LIB_DIR) HOLD_OUT=$(HOLD_OUT)/func_ss \
	  openroad -exit -no_init scripts/hold_buffers.tcl > $(HOLD_OUT)/func_ss.log 2>&1; status=$$?; \
	  grep -h '^hold\|^endpoints\|FAIL\|Error' $(HOLD_OUT)/func_ss.log; \
	  grep -q 'hold_buffers: done' $(HOLD_OUT)/func_ss.log && exit $$status; exit 1
	python3 $(FLOW_ROOT)/scripts/hold_buffers.py --def $(HOLD_DEF) $(addprefix --lef ,$(HOLD_LEFS)) \
	  --cts $(HOLD_OUT)/4_1_cts.txt --grt $(HOLD_OUT)/5_1_grt.txt --mode func=$(HOLD_OUT)/func \
	  --mode shift=$(HOLD_OUT)/shift --mode func_ss=$(HOLD_OUT)/func_ss --margin $(HOLD_MARGIN) --out $(HOLD_OUT)

# A DEF without components must stop the script
hold-buffers-case:
	mkdir -p $(HOLD_OUT)
	cd $(FLOW_ROOT) && env -u FLOW_SCAN_FREE HOLD_DEF=$(HOLD_CASE) HOLD_SPEF=$(HOLD_SPEF) \
	  HOLD_SDC=$(HOLD_SDC_DIR)/func.sdc HOLD_LIB_DIR=$(HOLD_LIB_DIR) HOLD_OUT=$(HOLD_OUT)/case \
	  openroad -exit -no_init scripts/hold_buffers.tcl > $(HOLD_OUT)/case.log 2>&1; got=$$?; \
	if [ "$$got" != 0 ] && grep -q 'FAIL hold_buffers: .* has no components' $(HOLD_OUT)/case.log; then \
	  echo "PASS hold buffers case $(notdir $(HOLD_CASE)): exit $$got"; \
	else echo "FAIL hold buffers case $(notdir $(HOLD_CASE)): exit $$got, wanted a failure on no components"; exit 1; fi
