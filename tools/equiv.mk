# Equivalence check of the last netlist of the flow against the RTL, with eqcheck

EQUIV_WORK    = $(BUILD)/equiv
EQUIV_INPUTS  = $(EQUIV_WORK)/in
EQUIV_BUDGET ?= 900
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS  = fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64

# The libraries of synthesis, macros last
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
               AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               SEQ_$(vt)_SS_nldm_220123.lib)) \
             $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# The last database of the layout, or the synthesized netlist before the first one
EQUIV_DB = $(lastword $(wildcard $(addprefix $(RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))

.PHONY: equiv equiv-synth

# The scan outputs are driven by the chains only in the layout, so both sides lose them.
# scan_en is held low, which compares functional mode.
define equiv_run
	rm -rf $(EQUIV_WORK)
	mkdir -p $(EQUIV_INPUTS)
	$(EQUIV_REF_CMD) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_INPUTS)/reference.v --findings $(EQUIV_WORK)/findings.txt $(RTL_PATHS) \
	  > $(EQUIV_WORK)/reference.log 2>&1 || (tail -20 $(EQUIV_WORK)/reference.log; exit 1)
	cp -r $(SYNTH_OUT)/stages $(EQUIV_INPUTS)/stages
	python3 $(TOOLS_DIR)equiv.py strip $(1) $(EQUIV_INPUTS)/netlist.v --port scan_out \
	  --drop 'TAPCELL*' --drop 'FILLER*' --drop 'DECAP*'
	cd $(EQUIV_WORK) && python3 $(abspath $(TOOLS_DIR))/equiv.py job job.yaml --top $(TOP) \
	  --reference in/reference.v --boxes in/reference.v.boxes --candidate in/netlist.v \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --clock clk --clock cfg_clk --constant scan_en=0 \
	  --hints in/stages --budget $(EQUIV_BUDGET) --threads $(THREADS) \
	  --report report.json --log equiv.log
	cd $(EQUIV_WORK) && $(EQUIV_CMD) job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict:' run.log || tail -20 run.log; \
	  echo "equivalence check of $(1): exit $$status"; test $$status -eq 0
endef

# The layout's netlist, written from its database
EQUIV_LAYOUT ?= $(BUILD)/equiv_layout

equiv:
	test -n "$(EQUIV_DB)" || (echo "equiv: no layout database in $(RESULTS)"; exit 1)
	mkdir -p $(EQUIV_WORK)
	EQUIV_DB=$(EQUIV_DB) EQUIV_NETLIST=$(EQUIV_LAYOUT).v \
	  $(PNR_EXE) -exit -no_init $(TOOLS_DIR)equiv.tcl > $(EQUIV_LAYOUT).log 2>&1 \
	  || (tail -20 $(EQUIV_LAYOUT).log; exit 1)
	$(call equiv_run,$(EQUIV_LAYOUT).v)

equiv-synth: $(SYNTH_OUT)/$(TOP).v
	$(call equiv_run,$(SYNTH_OUT)/$(TOP).v)
