# Equivalence check of the flow's netlists against the RTL, with eqcheck

EQUIV_WORK    = $(BUILD)/equiv
EQUIV_BUDGET ?= 900
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS  = fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64

# The libraries of synthesis, macros last
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
               AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               SEQ_$(vt)_SS_nldm_220123.lib)) \
             $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# Databases handed off: the layout of record (the ECO stage's) and the base layers' routed
# layout that it was made from. Each is checked against one reference, in a folder of its own.
EQUIV_LAYOUTS ?= eco base
equiv_db       = $(FLOW_WORK)/results/asap7/$(TOP)/$(1)/6_final.odb

.PHONY: equiv equiv-synth

# The scan outputs are driven by the chains only in the layout, so both sides lose them.
# scan_en is held low, which compares functional mode.
define equiv_reference
	rm -rf $(EQUIV_WORK)
	mkdir -p $(EQUIV_WORK)
	$(EQUIV_REF_CMD) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_WORK)/reference.v --findings $(EQUIV_WORK)/findings.txt $(RTL_PATHS) \
	  > $(EQUIV_WORK)/reference.log 2>&1 || (tail -20 $(EQUIV_WORK)/reference.log; exit 1)
endef

# One netlist against the reference: name, netlist
define equiv_run
	mkdir -p $(EQUIV_WORK)/$(1)/in
	cp $(EQUIV_WORK)/reference.v $(EQUIV_WORK)/reference.v.boxes $(EQUIV_WORK)/$(1)/in/
	cp -r $(SYNTH_OUT)/stages $(EQUIV_WORK)/$(1)/in/stages
	python3 $(TOOLS_DIR)equiv.py strip $(2) $(EQUIV_WORK)/$(1)/in/netlist.v --port scan_out \
	  --drop 'TAPCELL*' --drop 'FILLER*' --drop 'DECAP*'
	cd $(EQUIV_WORK)/$(1) && python3 $(abspath $(TOOLS_DIR))/equiv.py job job.yaml --top $(TOP) \
	  --reference in/reference.v --boxes in/reference.v.boxes --candidate in/netlist.v \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --clock clk --clock cfg_clk --constant scan_en=0 \
	  --hints in/stages --budget $(EQUIV_BUDGET) --threads $(THREADS) \
	  --report report.json --log equiv.log
	cd $(EQUIV_WORK)/$(1) && $(EQUIV_CMD) job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict:' run.log || tail -20 run.log; \
	  echo "equivalence check of $(1) ($(2)): exit $$status"; test $$status -eq 0

endef

# Each layout's netlist, written from its database beside its job folder
define equiv_layout
	test -f $(call equiv_db,$(1)) || (echo "equiv: no database $(call equiv_db,$(1))"; exit 1)
	EQUIV_DB=$(call equiv_db,$(1)) EQUIV_NETLIST=$(EQUIV_WORK)/$(1)_layout.v \
	  $(PNR_EXE) -exit -no_init $(TOOLS_DIR)equiv.tcl > $(EQUIV_WORK)/$(1)_layout.log 2>&1 \
	  || (tail -20 $(EQUIV_WORK)/$(1)_layout.log; exit 1)
	$(call equiv_run,$(1),$(EQUIV_WORK)/$(1)_layout.v)
endef

equiv:
	test -n "$(EQUIV_LAYOUTS)" || (echo "equiv: no layout named in EQUIV_LAYOUTS"; exit 1)
	$(equiv_reference)
	$(foreach layout,$(EQUIV_LAYOUTS),$(call equiv_layout,$(layout)))

equiv-synth: $(SYNTH_OUT)/$(TOP).v
	$(equiv_reference)
	$(call equiv_run,synth,$(SYNTH_OUT)/$(TOP).v)
