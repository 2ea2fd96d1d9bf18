# Own simulations: scan shift on the layout's netlist, reset from an unknown state on the RTL

SIM_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_EXE      ?= poppy
PNR_EXE      ?= $(shell command -v laypnr)
SIM_THREADS  ?= 4
BUILD        ?= $(SIM_ROOT)/build
DESIGN_JSON  ?= $(SIM_ROOT)/design.json
MODEL_DIR    ?= $(SIM_ROOT)/rtl/models
SIM_BUILD    ?= $(BUILD)/sim

SIM_RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SIM_RTL_PATHS = $(foreach file,$(SIM_RTL_FILES),$(if $(filter /%,$(file)),$(file),$(SIM_ROOT)/$(file)))

.PHONY: scan-sim reset-sim

# Scan shift
# The stage moves to the final database once the flow routes.
SCAN_STAGE    ?= 3_place
SCAN_LAYOUT   ?= $(BUILD)/flow/results/asap7/belfry_ahf/base
SCAN_DB       ?= $(SCAN_LAYOUT)/$(SCAN_STAGE).odb
SCAN_REPORT   ?= $(BUILD)/flow/reports/asap7/belfry_ahf/base/scan_chains.rpt
SCAN_BUILD    ?= $(SIM_BUILD)/scan
SCAN_NETLIST  ?= $(SCAN_BUILD)/$(SCAN_STAGE).v
SCAN_LIB_DIR  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS      = $(filter-out %FAKE.lib,$(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*.lib* $(SCAN_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*))
SCAN_MACROS    = $(wildcard $(MODEL_DIR)/fake*.sv)

scan-sim:
	@test -f $(SCAN_REPORT) || { echo "scan-sim: no chain report $(SCAN_REPORT)"; exit 1; }
	@test -n "$(SCAN_LIBS)" || { echo "scan-sim: no Liberty in $(SCAN_LIB_DIR)"; exit 1; }
	@test -n "$(SCAN_MACROS)" || { echo "scan-sim: no macro models in $(MODEL_DIR)"; exit 1; }
	mkdir -p $(SCAN_BUILD)
	@if [ "$(SCAN_NETLIST)" = "$(SCAN_BUILD)/$(SCAN_STAGE).v" ]; then \
	  test -f $(SCAN_DB) || { echo "scan-sim: no database $(SCAN_DB)"; exit 1; }; \
	  echo "netlist of $(SCAN_DB)"; \
	  FLOW_DB=$(SCAN_DB) FLOW_NETLIST=$(SCAN_NETLIST) $(PNR_EXE) -no_init -exit \
	    $(SIM_ROOT)/scripts/write_netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1 \
	    || { tail -20 $(SCAN_BUILD)/netlist.log; exit 1; }; \
	fi
	python3 $(SIM_ROOT)/scripts/cell_models.py --netlist $(SCAN_NETLIST) --liberty $(SCAN_LIBS) \
	  --external 'fake*' --physical 'TAPCELL*' 'FILLER*' 'DECAP*' --output $(SCAN_BUILD)/cells.v
	python3 $(SIM_ROOT)/scripts/scan_chains.py --netlist $(SCAN_NETLIST) \
	  --models $(SCAN_BUILD)/cells.v $(SCAN_MACROS) --report $(SCAN_REPORT) \
	  --plusargs $(SCAN_BUILD)/chains.args
	@cd $(SCAN_BUILD) && $(SIM_EXE) sim --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) \
	  cells.v $(SCAN_MACROS) $(SCAN_NETLIST) $(SIM_ROOT)/tests/scan/scan_shift_tb.sv \
	  --top scan_shift_tb -f chains.args > scan_shift.log 2>&1; status=$$?; \
	  grep -v 'warning' scan_shift.log; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' scan_shift.log

# Reset from an unknown state, then from random two-state starts
# Each seed draws every flop and macro word of the design at random. The reset check runs
# from it, and so does the testbench's resets run, which shows the start in its log.
RESET_BUILD ?= $(SIM_BUILD)/reset
RESET_SEEDS ?= 1 2 3 4
# Both parts' clk periods: the 1.6 GHz part's (design.json's) and the 1.45 GHz part's
RESET_PERIODS_NS ?= $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON)) 0.69
SIM_TOP      = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
BENCH_TOP    = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(DESIGN_JSON))
BENCH_FILES  = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
BENCH_PATHS  = $(foreach file,$(BENCH_FILES),$(if $(filter /%,$(file)),$(file),$(SIM_ROOT)/$(file)))
BENCH_DEFINES = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1]))["bench"].get("defines") or {}; print(" ".join("-D%s=%s" % item for item in d.items()))' $(DESIGN_JSON))
RANDOM_START = --two-state=random:$$seed --two-state-module $(SIM_TOP)

reset-sim:
	@test -n "$(SIM_RTL_PATHS)" || { echo "reset-sim: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@test -n "$(BENCH_PATHS)" || { echo "reset-sim: no bench files in $(DESIGN_JSON)"; exit 1; }
	@test -n "$(RESET_SEEDS)" || { echo "reset-sim: no seeds in RESET_SEEDS"; exit 1; }
	@test -n "$(RESET_PERIODS_NS)" || { echo "reset-sim: no periods in RESET_PERIODS_NS"; exit 1; }
	mkdir -p $(RESET_BUILD)
	@cd $(RESET_BUILD) && for period in $(RESET_PERIODS_NS); do \
	  echo "reset-sim: clk period $$period ns"; \
	  $(SIM_EXE) sim --threads $(SIM_THREADS) $(SIM_RTL_PATHS) $(MODEL_DIR)/*.sv \
	    $(SIM_ROOT)/tests/scan/reset_x_tb.sv --top reset_x_tb +period_ns=$$period > reset_x_$$period.log 2>&1; status=$$?; \
	  grep -v 'warning' reset_x_$$period.log; \
	  test $$status -eq 0 && grep -q '^RESET X PASS' reset_x_$$period.log || exit 1; \
	  for seed in $(RESET_SEEDS); do \
	    echo "reset-sim: random start, seed $$seed, clk period $$period ns"; \
	    $(SIM_EXE) sim --threads $(SIM_THREADS) $(SIM_RTL_PATHS) $(MODEL_DIR)/*.sv \
	      $(SIM_ROOT)/tests/scan/reset_x_tb.sv --top reset_x_tb $(RANDOM_START) +period_ns=$$period \
	      > reset_random_$${seed}_$$period.log 2>&1; status=$$?; \
	    grep -v 'warning\|note' reset_random_$${seed}_$$period.log; \
	    test $$status -eq 0 && grep -q '^RESET X PASS' reset_random_$${seed}_$$period.log || exit 1; \
	    $(SIM_EXE) sim --threads $(SIM_THREADS) $(BENCH_DEFINES) $(SIM_RTL_PATHS) $(MODEL_DIR)/*.sv $(BENCH_PATHS) \
	      --top $(BENCH_TOP) $(RANDOM_START) +test=resets +seed=$$seed +start_seed=$$seed +period_ns=$$period \
	      > resets_random_$${seed}_$$period.log 2>&1; status=$$?; \
	    grep '^resets:\|^BENCH\|rror' resets_random_$${seed}_$$period.log; \
	    test $$status -eq 0 && test "$$(tail -n 1 resets_random_$${seed}_$$period.log)" = "BENCH PASS" || exit 1; \
	  done; \
	done
