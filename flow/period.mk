# Timing of a routed layout at another clk period, at every corner and mode, with the failing
# endpoints grouped by stage
#
# make timing-at-period -j3 PERIOD_PS=625 TIMING_BUILD=<build folder of the layout>
# Each case is one timer session of a few GB, so -j3 keeps three of them at most.

PERIOD_PS       ?= 625
TIMING_BUILD    ?= $(BUILD)
TIMING_DEF      ?= $(TIMING_BUILD)/flow/results/asap7/$(TOP)/eco/6_final.def
TIMING_SPEF_DIR ?= $(TIMING_BUILD)/signoff/$(TOP)/parasitics
TIMING_LIB_DIR  ?= $(TIMING_BUILD)/kit/lib
# Sign-off reads its own copies of the flip-flop and clock-gate Liberty, in which the clock gates'
# clock to output arc has no condition. Shift mode's clock arrivals match sign-off only with
# TIMING_SEQ_DIR=$(TIMING_BUILD)/signoff/$(TOP)/liberty$(TIMING_LIB_DIR).
TIMING_SEQ_DIR  ?= $(TIMING_LIB_DIR)
TIMING_OUT      ?= $(BUILD)/timing_at_period
TIMING_THREADS  ?= 2
TIMING_CORNERS  ?= SS TT FF
TIMING_MODES    ?= func shift

TIMING_PLATFORM = $(FLOW_HOME)/platforms/asap7
TIMING_MACROS   = fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64
TIMING_LEFS     = $(TIMING_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(TIMING_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(TIMING_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(foreach macro,$(TIMING_MACROS),$(TIMING_PLATFORM)/lef/$(macro).lef)
timing_libs     = $(foreach name,$(call kit_lib_names,$(1),$(KIT_VTS)), \
                    $(if $(findstring _SEQ_,$(name)),$(TIMING_SEQ_DIR),$(TIMING_LIB_DIR))/$(name)) \
                  $(foreach macro,$(TIMING_MACROS),$(TIMING_PLATFORM)/lib/NLDM/$(macro).lib)

TIMING_RUN   = $(TIMING_OUT)/$(PERIOD_PS)ps
TIMING_CASES = $(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),$(corner)_$(mode)))

.PHONY: timing-at-period timing-at-period-case

timing-at-period: $(TIMING_RUN)/groups.rst

$(TIMING_RUN)/groups.rst: $(foreach case,$(TIMING_CASES),$(TIMING_RUN)/$(case)/summary.tsv) $(FLOW_ROOT)/scripts/timing_groups.py
	python3 $(FLOW_ROOT)/scripts/timing_groups.py --rtl $(FLOW_ROOT)/rtl \
	  $(addprefix $(TIMING_RUN)/,$(TIMING_CASES)) > $@.part
	mv $@.part $@
	cat $@

# One case: $* is CORNER_MODE
$(TIMING_RUN)/%/summary.tsv: $(FLOW_ROOT)/scripts/timing_at_period.tcl
	mkdir -p $(@D)
	rm -f $@
	cd $(@D) && TIMING_DEF=$(TIMING_DEF) TIMING_LEFS="$(TIMING_LEFS)" \
	  TIMING_SPEF=$(TIMING_SPEF_DIR)/$(firstword $(subst _, ,$*)).spef \
	  TIMING_LIBS="$(strip $(call timing_libs,$(firstword $(subst _, ,$*))))" \
	  TIMING_SDC=$(FLOW_ROOT)/flow/constraints/$(lastword $(subst _, ,$*)).sdc \
	  TIMING_MODE=$(lastword $(subst _, ,$*)) TIMING_PERIOD=$(PERIOD_PS) \
	  TIMING_OUT=$(@D) TIMING_THREADS=$(TIMING_THREADS) \
	  openroad -no_init -exit $(FLOW_ROOT)/scripts/timing_at_period.tcl > $(@D)/timing.log 2>&1 \
	  || (grep -v STA-1212 $(@D)/timing.log | tail -20; rm -f $@; exit 1)
	grep -E '^(setup|hold) ' $(@D)/timing.log

# The check on a SPEF that is not there must stop before any report is written.
timing-at-period-case:
	mkdir -p $(TIMING_OUT)/case_missing_spef
	! TIMING_DEF=$(TIMING_DEF) TIMING_LEFS="$(TIMING_LEFS)" \
	  TIMING_SPEF=$(TIMING_OUT)/case_missing_spef/none.spef \
	  TIMING_LIBS="$(strip $(call timing_libs,SS))" \
	  TIMING_SDC=$(FLOW_ROOT)/flow/constraints/func.sdc TIMING_MODE=func TIMING_PERIOD=$(PERIOD_PS) \
	  TIMING_OUT=$(TIMING_OUT)/case_missing_spef TIMING_THREADS=1 \
	  openroad -no_init -exit $(FLOW_ROOT)/scripts/timing_at_period.tcl > $(TIMING_OUT)/case_missing_spef/timing.log 2>&1
	grep -q 'Error: cannot read .*none.spef' $(TIMING_OUT)/case_missing_spef/timing.log
	test ! -e $(TIMING_OUT)/case_missing_spef/summary.tsv
