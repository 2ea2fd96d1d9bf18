# ECO for the late kit update, on a copy of the frozen routed database. Included by the top
# Makefile after flow/flow.mk and flow/kit.mk.
#
# From release 1.1 the layout is built on the updated kit from synthesis on, so this ECO finds
# no banned cell and nothing to repair there. It stays a stage of the flow for a later update.

ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/$(TOP)/$(ECO_VARIANT)
ECO_LOGS    = $(FLOW_WORK)/logs/asap7/$(TOP)/$(ECO_VARIANT)
ECO_SDC     = $(ECO_RESULTS)/eco_0_start.sdc
ECO_CELLS   = $(ECO_RESULTS)/eco_0_start.cells
ECO_SUMMARY = $(ECO_REPORTS)/eco_summary.rpt

# Repair margins (ps). On the frozen layout sign-off read setup 5 ps better and hold 2 ps
# worse than the flow's final report, and the rerouted nets move a few ps more.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN  ?= 5
# At most this many ends under the hold margin are mended one by one
ECO_HOLD_ENDS    ?= 50

# Flavours and macros as the layout was built
ECO_CONFIG     = $(FLOW_ROOT)/flow/config.mk
ECO_VTS       := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(ECO_CONFIG))
ECO_VT_TAGS    = $(patsubst %VT,%,$(ECO_VTS))
ECO_MACROS    := $(shell sed -n 's/^MACRO_MASTERS *= *//p' $(ECO_CONFIG))
ECO_MACRO_LIBS = $(foreach macro,$(ECO_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
ECO_FILL_CELLS = $(foreach tag,$(ECO_VT_TAGS),FILLER*_ASAP7_75t_$(tag) DECAP*_ASAP7_75t_$(tag))

ECO_ENV = THREADS=$(THREADS) \
  ECO_SLOW_LIBS="$(call kit_lib,SS,$(ECO_VTS)) $(ECO_MACRO_LIBS)" \
  ECO_FAST_LIBS="$(call kit_lib,FF,$(ECO_VTS)) $(ECO_MACRO_LIBS)" \
  ECO_LAYER_RC=$(KIT_LAYER_RC) ECO_RCX_RULES=$(KIT_RCX_RULES) ECO_REMOVED_CELLS=$(KIT)/removed_cells.txt \
  ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_ENDS=$(ECO_HOLD_ENDS) \
  ECO_IN_SDC=$(ECO_SDC) ECO_START_CELLS=$(ECO_CELLS) ECO_REPORTS=$(ECO_REPORTS) \
  ECO_BUDGET_SDC=$(FLOW_ROOT)/flow/constraints/func.sdc FLOW_SCAN_FREE=1

# One step: name, script, database in, database out, more variables. Its figures go to
# REPORTS/NAME.txt and its lines that begin with ECO to the terminal.
define eco_step
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@rm -f $(4)
	@echo "ECO step $(1): $(ECO_LOGS)/$(1).log"
	@$(ECO_ENV) ECO_IN_DB=$(3) ECO_OUT_DB=$(4) ECO_KEYS=$(ECO_REPORTS)/$(1).txt $(5) \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) $(FLOW_ROOT)/flow/$(2) > $(ECO_LOGS)/$(1).log 2>&1 \
	  || (grep -h '^ECO\|Error\|ERROR' $(ECO_LOGS)/$(1).log; tail -20 $(ECO_LOGS)/$(1).log; exit 1)
	@grep '^ECO' $(ECO_LOGS)/$(1).log || true
endef

# The stock flow's finish on the ECO's own variant, with the updated kit
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) \
  WC_NLDM_LIB_FILES="$(call kit_lib,SS,$(ECO_VTS))" \
  TC_NLDM_LIB_FILES="$(call kit_lib,TT,$(ECO_VTS))" \
  BC_NLDM_LIB_FILES="$(call kit_lib,FF,$(ECO_VTS))" \
  LAYER_PARASITICS_FILE=$(KIT_LAYER_RC) RCX_RULES=$(KIT_RCX_RULES)

ECO_SCRIPTS = $(FLOW_ROOT)/flow/eco_load.tcl $(FLOW_ROOT)/flow/constraints/func.sdc $(KIT_RECORD)

.PHONY: eco checks-eco

eco: $(ECO_RESULTS)/6_final.gds $(ECO_SUMMARY)
	@cat $(ECO_SUMMARY)

# The frozen database is made by its own flow, and only read here
$(RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) final BUILD=$(BUILD)

# Copy of the frozen layout
$(ECO_RESULTS)/eco_0_start.odb: $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.sdc $(ECO_SDC)
	cp $(REPORTS)/scan_chains.rpt $(ECO_REPORTS)/scan_chains.rpt
	cp $< $@

# Banned cells to allowed twins, with the frozen layout's figures on the updated kit
$(ECO_RESULTS)/eco_1_swap.odb: $(ECO_RESULTS)/eco_0_start.odb $(FLOW_ROOT)/flow/eco_swap.tcl $(ECO_SCRIPTS)
	$(call eco_step,eco_1_swap,eco_swap.tcl,$<,$@,ECO_SPEF=$(ECO_RESULTS)/eco_1_before.spef)

# A change of margins repeats the repair
ECO_SETTINGS = setup $(ECO_SETUP_MARGIN) hold $(ECO_HOLD_MARGIN) ends $(ECO_HOLD_ENDS)
ifneq ($(wildcard $(ECO_RESULTS)/eco_2.settings),)
ifneq ($(file < $(ECO_RESULTS)/eco_2.settings),$(ECO_SETTINGS))
$(file > $(ECO_RESULTS)/eco_2.settings,$(ECO_SETTINGS))
endif
endif

$(ECO_RESULTS)/eco_2.settings:
	mkdir -p $(@D)
	echo "$(ECO_SETTINGS)" > $@

# Repair, legalization of the changed cells and global routing of their nets
$(ECO_RESULTS)/eco_2_repair.odb: $(ECO_RESULTS)/eco_1_swap.odb $(ECO_RESULTS)/eco_2.settings \
    $(FLOW_ROOT)/flow/eco_repair.tcl $(ECO_SCRIPTS)
	$(call eco_step,eco_2_repair,eco_repair.tcl,$<,$@,ECO_SPEF=$(ECO_RESULTS)/eco_2_swapped.spef \
	  ECO_KEPT_SPEF=$(ECO_RESULTS)/eco_2_kept.spef)

# Hold at the ports in scan shift, on the shift constraints and the shift Liberty (flow.mk)
$(ECO_RESULTS)/eco_2b_shift.odb: $(ECO_RESULTS)/eco_2_repair.odb $(FLOW_ROOT)/flow/eco_shift.tcl \
    $(FLOW_ROOT)/flow/constraints/shift.sdc $(ECO_SCRIPTS) $(SHIFT_LIB_DIR)/.done
	$(call eco_step,eco_2b_shift,eco_shift.tcl,$<,$@,$(SHIFT_ENV) ECO_KEPT_SPEF=$(ECO_RESULTS)/eco_2_kept.spef)

# Detailed routing, fill and supplies: the flow's database before its final report
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_2b_shift.odb $(FLOW_ROOT)/flow/eco_route.tcl $(ECO_SCRIPTS)
	$(call eco_step,eco_3_route,eco_route.tcl,$<,$@,ECO_SPEF=$(ECO_RESULTS)/eco_3_route.spef \
	  ECO_OUT_SDC=$(ECO_RESULTS)/eco_3_route.sdc)
	cp $(ECO_RESULTS)/eco_3_route.sdc $(ECO_RESULTS)/6_1_fill.sdc

# Final report with the updated kit's Liberty and extraction, DEF and GDS as for the frozen
# layout. The report writes its database first, so a failed report must not leave it behind.
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report || (rm -f $@; exit 1)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	FLOW_DB=$@ FLOW_DEF=$(ECO_RESULTS)/6_final.def \
	  $(PNR_EXE) -exit -no_init $(FLOW_ROOT)/flow/write_def.tcl > $(ECO_LOGS)/write_final_def.log 2>&1

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds
	$(GDS_FIX_DATES) $@

# The summary ends with the stage's verdict: router violations and negative slack at either
# corner fail it unless signoff/pending lists them (eco_drc, eco_setup_slack, eco_hold_slack).
# It is written only when the stage passes.
ECO_STEP_KEYS = $(addprefix $(ECO_REPORTS)/,eco_1_swap.txt eco_2_repair.txt eco_3_route.txt)

$(ECO_SUMMARY): $(ECO_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/eco_summary.tcl $(ECO_SCRIPTS) \
    $(FLOW_ROOT)/signoff/pending
	@rm -f $@
	$(call eco_step,eco_4_summary,eco_summary.tcl,$<,,ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	  ECO_SUMMARY=$@ ECO_STEP_KEYS="$(ECO_STEP_KEYS)")

# The summary step on the stage's own figures with one router violation written in: it must
# fail on eco_drc alone and leave no summary
ECO_VERDICT_CASE = $(BUILD)/eco_verdict_case

.PHONY: eco-verdict-case
eco-verdict-case: $(ECO_SUMMARY)
	rm -rf $(ECO_VERDICT_CASE)
	mkdir -p $(ECO_VERDICT_CASE)
	cp $(filter-out %/eco_3_route.txt,$(ECO_STEP_KEYS)) $(ECO_VERDICT_CASE)
	sed 's/^route_violations .*/route_violations 1/' $(ECO_REPORTS)/eco_3_route.txt > $(ECO_VERDICT_CASE)/eco_3_route.txt
	@$(ECO_ENV) ECO_REPORTS=$(ECO_VERDICT_CASE) ECO_IN_DB=$(ECO_RESULTS)/6_final.odb \
	  ECO_KEYS=$(ECO_VERDICT_CASE)/eco_4_summary.txt ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	  ECO_SUMMARY=$(ECO_VERDICT_CASE)/eco_summary.rpt \
	  ECO_STEP_KEYS="$(addprefix $(ECO_VERDICT_CASE)/,$(notdir $(ECO_STEP_KEYS)))" \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) $(FLOW_ROOT)/flow/eco_summary.tcl \
	  > $(ECO_VERDICT_CASE)/eco_4_summary.log 2>&1; status=$$?; \
	grep '^ECO verdict' $(ECO_VERDICT_CASE)/eco_4_summary.log; \
	failed=$$(grep -c '^ECO verdict: FAIL' $(ECO_VERDICT_CASE)/eco_4_summary.log); \
	if [ $$status != 0 ] && [ "$$failed" = 1 ] && grep -q '^ECO verdict: FAIL eco_drc: 1 router' $(ECO_VERDICT_CASE)/eco_4_summary.log \
	  && ! [ -e $(ECO_VERDICT_CASE)/eco_summary.rpt ]; then \
	  echo "PASS eco-verdict-case: exit $$status, eco_drc alone fails and no summary is written"; \
	else echo "FAIL eco-verdict-case: exit $$status, $$failed failures, wanted a failure on eco_drc alone"; exit 1; fi

# The project's own checks on the ECO's layout, the layout of record: the flow gate, floorplan,
# scan shift, clock tree, flavours and banned cells
checks-eco: eco
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) gate check-floorplan scan-sim clock-report clock-slew check-banned \
	  BUILD=$(BUILD) CHECK_DEF=$(ECO_RESULTS)/6_final.def BANNED_DEF=$(ECO_RESULTS)/6_final.def \
	  FINAL_DEF=$(ECO_RESULTS)/6_final.def FINAL_SPEF=$(ECO_RESULTS)/6_final.spef CHECK_LOGS=$(BUILD)/checks/eco \
	  SCAN_STAGE=6_final SCAN_LAYOUT=$(ECO_RESULTS) SCAN_REPORT=$(ECO_REPORTS)/scan_chains.rpt \
	  SCAN_BUILD=$(BUILD)/sim/scan_eco SCAN_LIB_DIR=$(KIT)/lib
	python3 $(FLOW_ROOT)/scripts/check_vt.py $(ECO_RESULTS)/6_final.def

# Layout picture of the ECO database, for the README
.PHONY: picture-eco
picture-eco: $(BUILD)/layout_eco.png

$(BUILD)/layout_eco.png: $(ECO_RESULTS)/6_final.def $(FLOW_ROOT)/flow/picture.tcl
	FLOW_LEFS="$(PICTURE_LEFS)" FLOW_DEF=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(FLOW_ROOT)/flow/picture.tcl > $(FLOW_WORK)/picture_eco.log 2>&1 || (tail -20 $(FLOW_WORK)/picture_eco.log; exit 1)

# Test case of the swap step, which finds nothing to swap in the frozen layout: the banned
# cells of tests/cases/eco_swap_case/plant.txt are planted into a copy of the frozen routed
# database on the installed kit, and the ECO's own swap step runs on it with the updated kit.
# The census must find them before the swap and none after, and sign-off's frozen check
# compares the result with the planted database and with the frozen one.
ECO_CASE        = $(BUILD)/eco_swap_case
ECO_CASE_INPUTS = $(FLOW_ROOT)/tests/cases/eco_swap_case
eco_case_libs   = $(addprefix $(KIT_PLATFORM)/lib/NLDM/,$(call kit_lib_names,$(1),$(ECO_VTS))) $(ECO_MACRO_LIBS)

.PHONY: eco-swap-case

# The case's own logs, reports, constraints and start cells for the ECO's step macro
$(ECO_CASE)/planted.odb $(ECO_CASE)/swapped.odb: ECO_LOGS = $(ECO_CASE)/logs
$(ECO_CASE)/planted.odb $(ECO_CASE)/swapped.odb: ECO_REPORTS = $(ECO_CASE)/reports
$(ECO_CASE)/planted.odb $(ECO_CASE)/swapped.odb: ECO_SDC = $(ECO_CASE)/planted.sdc
$(ECO_CASE)/planted.odb $(ECO_CASE)/swapped.odb: ECO_CELLS = $(ECO_CASE)/planted.cells

# Planted on the installed kit, as if the frozen flow had placed the cells
$(ECO_CASE)/planted.odb: $(RESULTS)/6_final.odb $(ECO_CASE_INPUTS)/plant.txt $(FLOW_ROOT)/flow/eco_case_plant.tcl $(ECO_SCRIPTS)
	mkdir -p $(ECO_CASE)
	cp $(RESULTS)/6_final.sdc $(ECO_CASE)/planted.sdc
	$(call eco_step,eco_case_plant,eco_case_plant.tcl,$<,$@,ECO_CASE_PLAN=$(ECO_CASE_INPUTS)/plant.txt \
	  ECO_CASE_PLANTED=$(ECO_CASE)/planted.txt ECO_CASE_DEF=$(ECO_CASE)/planted.def \
	  ECO_SLOW_LIBS="$(call eco_case_libs,SS)" ECO_FAST_LIBS="$(call eco_case_libs,FF)" \
	  ECO_LAYER_RC=$(FLOW_ROOT)/flow/layer_rc.tcl PLATFORM_DIR=$(KIT_PLATFORM))

# The ECO's swap step, unchanged, on the planted database
$(ECO_CASE)/swapped.odb: $(ECO_CASE)/planted.odb $(FLOW_ROOT)/flow/eco_swap.tcl $(ECO_SCRIPTS)
	$(call eco_step,eco_1_swap,eco_swap.tcl,$<,$@,ECO_SPEF=$(ECO_CASE)/swapped.spef)
	FLOW_DB=$@ FLOW_DEF=$(ECO_CASE)/swapped.def \
	  $(PNR_EXE) -exit -no_init $(FLOW_ROOT)/flow/write_def.tcl > $(ECO_CASE)/logs/write_swapped_def.log 2>&1

# Build folders as sign-off's ECO configuration reads them (-D build), with the swapped layout
# as the ECO's and either the planted or the frozen layout as its start. The planted layout
# holds cells that the updated kit's Liberty no longer has, so its comparison reads the
# installed kit's Liberty, which has every cell of both layouts.
# Usage: $(call eco_case_build,FOLDER,START_DEF,LIBERTY_DIR)
define eco_case_build
	rm -rf $(ECO_CASE)/$(1)
	mkdir -p $(ECO_CASE)/$(1)/flow/results/asap7/$(TOP)/base $(ECO_CASE)/$(1)/flow/results/asap7/$(TOP)/eco \
	  $(ECO_CASE)/$(1)/kit/lib
	ln -s $(2) $(ECO_CASE)/$(1)/flow/results/asap7/$(TOP)/base/6_final.def
	ln -s $(ECO_CASE)/swapped.def $(ECO_CASE)/$(1)/flow/results/asap7/$(TOP)/eco/6_final.def
	ln -s $(addprefix $(3)/,$(KIT_LIB_NAMES)) $(ECO_CASE)/$(1)/kit/lib
	ln -s $(abspath $(KIT_RCX_RULES)) $(ECO_CASE)/$(1)/kit
	ln -s $(abspath $(SYNTH_OUT)) $(ECO_CASE)/$(1)/synth
endef

# Sign-off's checks against each start. The equivalence with the synthesized netlist does not
# depend on the start, so it runs once.
ECO_CASE_STARTS         = planted frozen
ECO_CASE_CHECKS_planted = frozen
ECO_CASE_CHECKS_frozen  = frozen,equiv

eco-swap-case: $(ECO_CASE)/swapped.odb $(KIT_RECORD)
	@echo "eco-swap-case: planted"; cat $(ECO_CASE)/planted.txt
	python3 $(FLOW_ROOT)/scripts/check_banned.py --removed $(KIT)/removed_cells.txt $(ECO_CASE)/planted.def \
	  > $(ECO_CASE)/census_planted.txt; echo "exit $$?" >> $(ECO_CASE)/census_planted.txt
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) check-banned BUILD=$(BUILD) BANNED_DEF=$(ECO_CASE)/swapped.def \
	  > $(ECO_CASE)/census_swapped.txt; echo "exit $$?" >> $(ECO_CASE)/census_swapped.txt
	cat $(ECO_CASE)/census_planted.txt $(ECO_CASE)/census_swapped.txt
	$(call eco_case_build,against_planted,$(ECO_CASE)/planted.def,$(KIT_PLATFORM)/lib/NLDM)
	$(call eco_case_build,against_frozen,$(abspath $(RESULTS))/6_final.def,$(abspath $(KIT))/lib)
	cd $(FLOW_ROOT) && $(foreach start,$(ECO_CASE_STARTS), \
	  signoff run signoff/$(TOP)_eco.toml --only $(ECO_CASE_CHECKS_$(start)) -v -j $(SIGNOFF_JOBS) \
	    -D build=$(ECO_CASE)/against_$(start) --out $(ECO_CASE)/signoff_$(start) > $(ECO_CASE)/signoff_$(start).log 2>&1; \
	  echo "eco-swap-case: $(ECO_CASE_CHECKS_$(start)) against the $(start) database, exit $$?"; \
	  cat $(ECO_CASE)/signoff_$(start).log;) true
	python3 $(FLOW_ROOT)/scripts/eco_case_results.py --case $(ECO_CASE) \
	  $(foreach start,$(ECO_CASE_STARTS),--start $(start)=$(ECO_CASE_CHECKS_$(start))) > $(ECO_CASE)/results.txt
	grep -v '^#' $(ECO_CASE_INPUTS)/expected.txt | diff - $(ECO_CASE)/results.txt
	@echo "eco-swap-case: results as expected"
