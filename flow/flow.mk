# Flow targets: synthesis, layout stages and the early sign-off run

FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_ROOT)/tools/tools.mk

BUILD       ?= $(FLOW_ROOT)/build
DESIGN_JSON ?= $(FLOW_ROOT)/design.json
TOP         := belfry_ahf
SYNTH_OUT    = $(BUILD)/synth
FLOW_WORK    = $(BUILD)/flow
RESULTS      = $(FLOW_WORK)/results/asap7/$(TOP)/base
REPORTS      = $(FLOW_WORK)/reports/asap7/$(TOP)/base
FLOW_SDC     = $(FLOW_ROOT)/flow/constraints/func.sdc

# The late kit update, which every stage takes (make kit, flow/kit.mk)
FLOW_KIT        = $(BUILD)/kit
FLOW_KIT_RECORD = $(FLOW_KIT)/update.txt

RTL_FILES = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(DESIGN_JSON))
RTL_PATHS = $(foreach file,$(RTL_FILES),$(if $(filter /%,$(file)),$(file),$(FLOW_ROOT)/$(file)))

# The platform's own list replaces one given in the design's configuration, so this one goes on make's command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* \
                DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

# The platform sets its own extraction rules with =, so the kit's go on the command line too
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
       SYNTH_BUILD=$(SYNTH_OUT) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
       FLOW_KIT=$(FLOW_KIT) RCX_RULES=$(FLOW_KIT)/rcx_patterns.rules \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts grt route final picture views signoff-early

# Synthesis
synth: $(SYNTH_OUT)/$(TOP).v

$(SYNTH_OUT)/$(TOP).v: $(RTL_PATHS) $(SYNTH_SCRIPT) $(FLOW_SDC) $(DESIGN_JSON) $(FLOW_KIT_RECORD)
	rm -rf $(SYNTH_OUT)
	mkdir -p $(SYNTH_OUT)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_PATHS)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(SYNTH_OUT) \
	SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_LIB_DIR=$(FLOW_KIT)/lib \
	$(SYNTH_CMD) > $(SYNTH_OUT)/synth.log 2>&1 || (tail -20 $(SYNTH_OUT)/synth.log; exit 1)

# Hand-over to the layout flow
# A new netlist removes the layout's first database, so every stage after it is made again.
$(RESULTS)/1_2_yosys.v: $(SYNTH_OUT)/$(TOP).v
	mkdir -p $(RESULTS)
	cp -p $< $@
	cp -p $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb

# A changed hook removes the database of its stage, so the flow restarts there
define stage_scripts
$(RESULTS)/.$(1).scripts: $(2)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/$(3)
	touch $$@
endef
$(eval $(call stage_scripts,floorplan,$(FLOW_KIT_RECORD) $(addprefix $(FLOW_ROOT)/flow/,config.mk layer_rc.tcl outline.tcl floorplan.tcl scan_swap.tcl pdn.tcl constraints/func.sdc),2_1_floorplan.odb))
$(eval $(call stage_scripts,place,$(addprefix $(FLOW_ROOT)/,flow/place_first.tcl flow/scan_stitch.tcl flow/macro_gates.tcl flow/spares.tcl flow/pins.tcl signoff/reference/$(TOP).lef),3_1_place_gp_skip_io.odb))
$(eval $(call stage_scripts,cts,$(addprefix $(FLOW_ROOT)/flow/,cts_pre.tcl cts_post.tcl cts_shift.tcl clock_wires.tcl constraints/shift.sdc),4_1_cts.odb))
$(eval $(call stage_scripts,grt,$(FLOW_ROOT)/flow/global_route.tcl,5_1_grt.odb))

FLOW_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/.floorplan.scripts

floorplan: $(FLOW_INPUTS)
	$(ORFS) floorplan

place: $(FLOW_INPUTS) $(RESULTS)/.place.scripts
	$(ORFS) place
	FLOW_DB=$(RESULTS)/3_place.odb FLOW_DEF=$(RESULTS)/3_place.def \
	  $(PNR_EXE) -exit -no_init $(FLOW_ROOT)/flow/write_def.tcl > $(FLOW_WORK)/write_place_def.log 2>&1

cts: $(FLOW_INPUTS) $(RESULTS)/.place.scripts $(RESULTS)/.cts.scripts
	$(ORFS) cts
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile $(RESULTS)/4_cts.shift

# Hold in scan shift, repaired on the tree's database before global routing, with Liberty
# whose clock gates pass edges under scan_en (scripts/shift_liberty.py)
SHIFT_HOLD_MARGIN ?= 10
SHIFT_LIB_DIR      = $(FLOW_WORK)/shift_lib
shift_libs         = $(foreach lib,$(call kit_lib,$(1),$(ECO_VTS)),$(SHIFT_LIB_DIR)/$(patsubst %.gz,%,$(notdir $(lib)))) \
                     $(ECO_MACRO_LIBS)
SHIFT_ENV          = ECO_SLOW_LIBS="$(call shift_libs,SS)" ECO_FAST_LIBS="$(call shift_libs,FF)" \
                     ECO_IN_SDC=$(FLOW_ROOT)/flow/constraints/shift.sdc

$(SHIFT_LIB_DIR)/.done: $(FLOW_KIT_RECORD) $(FLOW_ROOT)/scripts/shift_liberty.py
	rm -rf $(SHIFT_LIB_DIR)
	python3 $(FLOW_ROOT)/scripts/shift_liberty.py --out $(SHIFT_LIB_DIR) \
	  $(call kit_lib,SS,$(ECO_VTS)) $(call kit_lib,FF,$(ECO_VTS)) > $(FLOW_WORK)/shift_liberty.log
	touch $@

$(RESULTS)/4_cts.shift: $(RESULTS)/4_1_cts.odb $(SHIFT_LIB_DIR)/.done
	@echo "Shift hold: $(FLOW_WORK)/logs/asap7/$(TOP)/base/4_2_cts_shift.log"
	$(ECO_ENV) $(SHIFT_ENV) SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) \
	  ECO_IN_DB=$(RESULTS)/4_cts.odb ECO_OUT_DB=$(RESULTS)/4_2_cts_shift.odb \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) $(FLOW_ROOT)/flow/cts_shift.tcl \
	  > $(FLOW_WORK)/logs/asap7/$(TOP)/base/4_2_cts_shift.log 2>&1 \
	  || (tail -20 $(FLOW_WORK)/logs/asap7/$(TOP)/base/4_2_cts_shift.log; exit 1)
	grep '^Shift hold' $(FLOW_WORK)/logs/asap7/$(TOP)/base/4_2_cts_shift.log
	cp $(RESULTS)/4_2_cts_shift.odb $(RESULTS)/4_cts.odb
	touch $@

# Global routing alone, to judge overflow and timing before detailed routing
grt: cts $(RESULTS)/.grt.scripts
	$(ORFS) grt

route: cts $(RESULTS)/.grt.scripts
	$(ORFS) route

final: route
	$(ORFS) finish
	$(GDS_FIX_DATES) $(RESULTS)/6_final.gds
	FLOW_DB=$(RESULTS)/6_final.odb FLOW_DEF=$(RESULTS)/6_final.def \
	  $(PNR_EXE) -exit -no_init $(FLOW_ROOT)/flow/write_def.tcl > $(FLOW_WORK)/write_final_def.log 2>&1

# Layout picture for the README, drawn by OpenROAD from the final DEF
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64,$(PLATFORM_LEF)/$(macro).lef)

picture: $(BUILD)/layout.png

$(BUILD)/layout.png: $(RESULTS)/6_final.def $(FLOW_ROOT)/flow/picture.tcl
	FLOW_LEFS="$(PICTURE_LEFS)" FLOW_DEF=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(FLOW_ROOT)/flow/picture.tcl > $(FLOW_WORK)/picture.log 2>&1 || (tail -20 $(FLOW_WORK)/picture.log; exit 1)

# Hand-off views
include $(FLOW_ROOT)/flow/views.mk

# Constraints and taps of the placed design
signoff-early: place
	cd $(FLOW_ROOT) && signoff run signoff/$(TOP).toml --early $(RESULTS)/3_place.def
