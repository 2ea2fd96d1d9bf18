# Metal-only change of release 1.4 on the base layers: register 129's clearing write. Included
# by the top Makefile after flow/eco.mk.
#
# The base's layout of record (the ECO stage's database) is patched onto its spare cells and
# the touched nets are routed again; cells, places and fill stay as they are. Release 1.4's
# RTL (design.json) is synthesized on its own as the patched netlist's reference.

METAL_VARIANT = metal
METAL_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/$(METAL_VARIANT)
METAL_REPORTS = $(FLOW_WORK)/reports/asap7/$(TOP)/$(METAL_VARIANT)
METAL_LOGS    = $(FLOW_WORK)/logs/asap7/$(TOP)/$(METAL_VARIANT)
METAL_JSON    = $(FLOW_ROOT)/design.json
METAL_SYNTH   = $(BUILD)/synth_metal
METAL_PATCH   = $(FLOW_ROOT)/flow/metal/status_clear.eco
METAL_CHANGED_PINS = u_regs.u_access.error_flag$$_DFFE_PP_/D
METAL_PATCH_NET    = status_error_keep_n
# Layers that the touched nets may be routed on (plan, section Metal-only change of release 1.4)
METAL_LAYERS       = M2-M5
METAL_RTL     = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(METAL_JSON))

.PHONY: metal synth-metal equiv-metal

metal: $(METAL_RESULTS)/6_final.gds
	@cat $(METAL_REPORTS)/metal_patch.rpt

# Release 1.4's RTL, synthesized as the base was
synth-metal: $(METAL_SYNTH)/$(TOP).v

# The synthesis rule of flow.mk makes it, in a make of its own with this netlist as its output
ifneq ($(SYNTH_OUT),$(METAL_SYNTH))
$(METAL_SYNTH)/$(TOP).v: $(addprefix $(FLOW_ROOT)/,$(METAL_RTL)) $(SYNTH_SCRIPT) $(FLOW_SDC) $(METAL_JSON) $(FLOW_KIT_RECORD)
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile synth BUILD=$(BUILD) \
	  DESIGN_JSON=$(METAL_JSON) SYNTH_OUT=$(METAL_SYNTH)
endif

# One step in the ECO stage's session, with its own logs and reports: name, script, database
# in, database out, more variables
define metal_step
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	@rm -f $(4)
	@echo "Metal step $(1): $(METAL_LOGS)/$(1).log"
	@$(ECO_ENV) ECO_REPORTS=$(METAL_REPORTS) ECO_IN_DB=$(3) ECO_OUT_DB=$(4) ECO_KEYS=$(METAL_REPORTS)/$(1).txt $(5) \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) $(FLOW_ROOT)/flow/$(2) > $(METAL_LOGS)/$(1).log 2>&1 \
	  || (grep -h '^ECO\|Error\|ERROR' $(METAL_LOGS)/$(1).log; tail -20 $(METAL_LOGS)/$(1).log; exit 1)
	@grep '^ECO' $(METAL_LOGS)/$(1).log || true
endef

# The patched layout against release 1.4's RTL, by the project's equivalence check
equiv-metal: $(METAL_RESULTS)/6_final.odb $(METAL_SYNTH)/$(TOP).v
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile equiv BUILD=$(BUILD) RESULTS=$(METAL_RESULTS) \
	  DESIGN_JSON=$(METAL_JSON) SYNTH_OUT=$(METAL_SYNTH) EQUIV_WORK=$(BUILD)/equiv_metal \
	  EQUIV_LAYOUT=$(BUILD)/equiv_metal_layout

# The same check on the base's unpatched layout must fail with a verdict, not an error. On the
# trial base it ended undecided (no relation between the registers within its budget), not
# with a counterexample, which still fails the check.
.PHONY: equiv-metal-case
equiv-metal-case: $(ECO_RESULTS)/6_final.odb $(METAL_SYNTH)/$(TOP).v
	@mkdir -p $(METAL_REPORTS)
	@if $(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile equiv BUILD=$(BUILD) RESULTS=$(ECO_RESULTS) \
	  DESIGN_JSON=$(METAL_JSON) SYNTH_OUT=$(METAL_SYNTH) EQUIV_WORK=$(BUILD)/equiv_metal_case \
	  EQUIV_LAYOUT=$(BUILD)/equiv_metal_case_layout > $(METAL_REPORTS)/equiv_case.log 2>&1; then \
	  echo "FAIL equiv-metal-case: the unpatched base passed against release 1.4's RTL"; exit 1; fi
	@grep -h 'Verdict:' $(BUILD)/equiv_metal_case/run.log \
	  || (echo "FAIL equiv-metal-case: no verdict, see $(METAL_REPORTS)/equiv_case.log"; exit 1)
	@if grep -q 'Verdict: EQUIVALENT' $(BUILD)/equiv_metal_case/run.log; then \
	  echo "FAIL equiv-metal-case: equivalent verdict on the unpatched base"; exit 1; fi
	@echo "PASS equiv-metal-case: the check fails on the unpatched base against release 1.4's RTL"

# The patch on a copy of the layout of record
$(METAL_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(METAL_PATCH) $(FLOW_ROOT)/flow/metal_patch.tcl $(ECO_SCRIPTS)
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_REPORTS)/scan_chains.rpt $(METAL_REPORTS)/scan_chains.rpt
	$(call metal_step,metal_1_patch,metal_patch.tcl,$<,$@,ECO_IN_SDC=$(ECO_RESULTS)/6_final.sdc \
	  ECO_SPEF=$(ECO_RESULTS)/6_final.spef METAL_PATCH=$(METAL_PATCH) METAL_REPORT=$(METAL_REPORTS)/metal_patch.rpt \
	  METAL_SPEF=$(METAL_RESULTS)/metal_1_patch.spef METAL_CHANGED_PINS='$(METAL_CHANGED_PINS)' \
	  METAL_PATCH_NET=$(METAL_PATCH_NET) METAL_LAYERS=$(METAL_LAYERS))

# Final report and GDS as for the ECO stage's database. The report writes its database first,
# so a failed report must not leave it behind.
METAL_ORFS = $(subst FLOW_VARIANT=$(ECO_VARIANT),FLOW_VARIANT=$(METAL_VARIANT),$(ECO_ORFS))

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_ORFS) do-6_report || (rm -f $@; exit 1)
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	FLOW_DB=$@ FLOW_DEF=$(METAL_RESULTS)/6_final.def \
	  $(PNR_EXE) -exit -no_init $(FLOW_ROOT)/flow/write_def.tcl > $(METAL_LOGS)/write_final_def.log 2>&1

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb
	$(METAL_ORFS) do-gds
	$(GDS_FIX_DATES) $@

# Masks: the base's and the change's GDS compared layer by layer. Only the layers that the plan
# lets the change alter may differ (plan, section Metal-only change of release 1.4).
comma := ,
METAL_MAY_CHANGE = V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7
METAL_LAYER_PROPERTIES = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
# A Python with the klayout module
PYTHON_EXE ?= python3

.PHONY: metal-masks metal-masks-case

metal-masks: $(METAL_REPORTS)/masks.txt
	@tail -n 1 $<

$(METAL_REPORTS)/masks.txt: $(ECO_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds $(FLOW_ROOT)/scripts/gds_layer_diff.py
	mkdir -p $(METAL_REPORTS)
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/gds_layer_diff.py $(ECO_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds \
	  --map $(METAL_LAYER_PROPERTIES) --may-change $(METAL_MAY_CHANGE) > $@.part || (cat $@.part; exit 1)
	mv $@.part $@

# The same comparison with M3 held must fail, since the change routes on M3
metal-masks-case: $(ECO_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds
	@if $(PYTHON_EXE) $(FLOW_ROOT)/scripts/gds_layer_diff.py $(ECO_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds \
	  --map $(METAL_LAYER_PROPERTIES) --may-change $(subst $(comma)M3$(comma),$(comma),$(METAL_MAY_CHANGE)) \
	  > $(METAL_REPORTS)/masks_case.txt; then \
	  echo "FAIL metal-masks-case: M3 held, yet the comparison passed"; exit 1; \
	else tail -n 1 $(METAL_REPORTS)/masks_case.txt; echo "PASS metal-masks-case: the comparison fails with M3 held"; fi

# The project's own checks on the change's layout: floorplan, scan shift, clock tree, flavours
# and banned cells
.PHONY: checks-metal picture-metal
checks-metal: metal
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) check-floorplan scan-sim clock-report clock-slew check-banned \
	  BUILD=$(BUILD) CHECK_DEF=$(METAL_RESULTS)/6_final.def BANNED_DEF=$(METAL_RESULTS)/6_final.def \
	  FINAL_DEF=$(METAL_RESULTS)/6_final.def FINAL_SPEF=$(METAL_RESULTS)/6_final.spef CHECK_LOGS=$(BUILD)/checks/metal \
	  SCAN_STAGE=6_final SCAN_LAYOUT=$(METAL_RESULTS) SCAN_REPORT=$(METAL_REPORTS)/scan_chains.rpt \
	  SCAN_BUILD=$(BUILD)/sim/scan_metal SCAN_LIB_DIR=$(KIT)/lib
	python3 $(FLOW_ROOT)/scripts/check_vt.py $(METAL_RESULTS)/6_final.def

# Layout picture of release 1.4, for the README
picture-metal: $(BUILD)/layout_metal.png

$(BUILD)/layout_metal.png: $(METAL_RESULTS)/6_final.def $(FLOW_ROOT)/flow/picture.tcl
	FLOW_LEFS="$(PICTURE_LEFS)" FLOW_DEF=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(FLOW_ROOT)/flow/picture.tcl > $(FLOW_WORK)/picture_metal.log 2>&1 || (tail -20 $(FLOW_WORK)/picture_metal.log; exit 1)
