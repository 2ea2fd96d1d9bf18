# Power of the routed layout at TT, from the testbench's own runs on its netlist

POWER_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_EXE       ?= poppy
FLOW_HOME     ?= /opt/orfs/flow
POWER_THREADS ?= 4
BUILD         ?= $(POWER_ROOT)/build
POWER_BUILD   ?= $(BUILD)/power
POWER_JSON    ?= $(POWER_ROOT)/design.json

# Inputs of a build: the layout of record, sign-off's TT extraction and the updated kit
POWER_TOP      = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(POWER_JSON))
POWER_DEF     ?= $(BUILD)/flow/results/asap7/$(POWER_TOP)/eco/6_final.def
POWER_SPEF    ?= $(BUILD)/signoff/$(POWER_TOP)/parasitics/TT.spef
POWER_KIT     ?= $(BUILD)/kit/lib
# The clk period of the part, design.json's by default: the simulation runs at it and the
# functional constraints are copied with it (POWER_PERIOD_NS=0.69 for the 1.45 GHz part)
POWER_PERIOD_NS ?= $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(POWER_ROOT)/design.json)
POWER_PERIOD_PS  = $(shell python3 -c 'import sys; print(round(float(sys.argv[1]) * 1000, 3))' $(POWER_PERIOD_NS))
POWER_SDC_SOURCE ?= $(POWER_ROOT)/flow/constraints/func.sdc
POWER_SDC      = $(POWER_BUILD)/func_$(POWER_PERIOD_PS)ps.sdc
POWER_LIMITS  ?= $(POWER_ROOT)/signoff/$(POWER_TOP).limits.toml

POWER_PLATFORM = $(FLOW_HOME)/platforms/asap7
POWER_MACROS   = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(POWER_JSON))
POWER_CELL_LIBS = $(sort $(wildcard $(POWER_KIT)/asap7sc7p5t_*_TT_nldm_*.lib*))
POWER_LIBS     = $(POWER_CELL_LIBS) $(foreach macro,$(POWER_MACROS),$(POWER_PLATFORM)/lib/NLDM/$(macro).lib)
POWER_LEFS     = $(POWER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(POWER_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,$(POWER_MACROS),$(POWER_PLATFORM)/lef/$(macro).lef)
POWER_MODELS   = $(foreach macro,$(POWER_MACROS),$(POWER_ROOT)/rtl/models/$(macro).sv)
POWER_BENCH    = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(POWER_JSON))
POWER_BENCH_PATHS = $(foreach file,$(POWER_BENCH),$(if $(filter /%,$(file)),$(file),$(POWER_ROOT)/$(file)))
POWER_HARNESS  = $(POWER_ROOT)/tests/power/power_window.sv

# The requirements' allowance for each macro instance, as sign-off adds it
POWER_MACRO_MW = $(shell python3 -c 'import sys,tomllib; print(" ".join(f"{k} {v}" for k, v in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' $(POWER_LIMITS))
POWER_ALLOWANCE_ARGS = $(shell python3 -c 'import sys,tomllib; print(" ".join(f"--allowance {k}={v}" for k, v in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' $(POWER_LIMITS))
POWER_MAX_UNANNOTATED ?= 5
POWER_SCOPE   ?= belfry_tb/dut

# The misses run's window at this share of hits on new lines
POWER_MISS_PERCENT ?= 10

POWER_NETLIST = $(POWER_BUILD)/netlist.v
POWER_CELLS   = $(POWER_BUILD)/cells.v

POWER_SIM = $(SIM_EXE) sim --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
  --timescale 1ns/1ps -nospecify $(POWER_CELLS) $(POWER_MODELS) $(POWER_NETLIST) \
  $(POWER_BENCH_PATHS) $(POWER_HARNESS) --top belfry_tb --top power_window +period_ns=$(POWER_PERIOD_NS)

POWER_ENV = POWER_LIBS="$(POWER_LIBS)" POWER_LEFS="$(POWER_LEFS)" POWER_DEF=$(POWER_DEF) \
  POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) POWER_SCOPE=$(POWER_SCOPE) \
  POWER_MACRO_MW="$(POWER_MACRO_MW)" POWER_MAX_UNANNOTATED=$(POWER_MAX_UNANNOTATED)

.PHONY: power-misses power-workload power-case power-inputs

# Sign-off's extraction is checked ahead of the simulations, which it does not feed
power-inputs: $(POWER_SDC)
	@test -s $(POWER_SPEF) || { echo "power: no SPEF $(POWER_SPEF)"; exit 1; }

$(POWER_SDC): $(POWER_SDC_SOURCE)
	mkdir -p $(POWER_BUILD)
	test "$$(grep -c '^set clk_period ' $<)" = 1 || { echo "power: no single clk_period line in $<"; exit 1; }
	sed 's/^set clk_period .*/set clk_period $(POWER_PERIOD_PS)/' $< > $@

# Netlist and cell models of the layout
$(POWER_NETLIST): $(POWER_DEF)
	@test -n "$(POWER_MACROS)" || { echo "power: no macros in $(POWER_JSON)"; exit 1; }
	mkdir -p $(POWER_BUILD)
	LAYOUT_LEFS="$(POWER_LEFS)" LAYOUT_DEF=$(POWER_DEF) LAYOUT_NETLIST=$@.tmp \
	  openroad -no_splash -no_init -threads $(POWER_THREADS) -exit $(POWER_ROOT)/scripts/def_netlist.tcl \
	  > $(POWER_BUILD)/netlist.log 2>&1 || { tail -20 $(POWER_BUILD)/netlist.log; exit 1; }
	mv $@.tmp $@

$(POWER_CELLS): $(POWER_NETLIST)
	@test -n "$(POWER_CELL_LIBS)" || { echo "power: no TT Liberty in $(POWER_KIT)"; exit 1; }
	python3 $(POWER_ROOT)/scripts/cell_models.py --netlist $(POWER_NETLIST) --liberty $(POWER_CELL_LIBS) \
	  --external 'fake*' --physical 'TAPCELL*' 'FILLER*' 'DECAP*' --output $@.tmp
	mv $@.tmp $@

# Workload: the whole run, as sign-off takes it
POWER_WORKLOAD = $(POWER_BUILD)/workload

power-workload: power-inputs $(POWER_CELLS)
	rm -rf $(POWER_WORKLOAD) && mkdir -p $(POWER_WORKLOAD)
	@cd $(POWER_WORKLOAD) && /usr/bin/time -f '%e s' -o sim.time $(POWER_SIM) +test=workload \
	  --activity raw.saif --activity-scope $(subst /,.,$(POWER_SCOPE)) --status status.txt --status-ended \
	  > sim.log 2>&1; status=$$?; \
	  grep -v 'warning' sim.log | grep -v '^POWER WINDOW'; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' sim.log && head -n 1 status.txt | grep -qx 'ran 0' \
	  || { echo "power-workload: the simulation failed (exit $$status, $$(paste -sd ' ' status.txt))"; exit 1; }
	python3 $(POWER_ROOT)/scripts/power_trace.py plain --input $(POWER_WORKLOAD)/raw.saif \
	  --output $(POWER_WORKLOAD)/activity.saif --summary $(POWER_WORKLOAD)/trace.txt --scope $(POWER_SCOPE)
	@cd $(POWER_WORKLOAD) && $(POWER_ENV) POWER_RUN="test=workload" POWER_WINDOW="the whole run" \
	  POWER_SAIF=$$PWD/activity.saif POWER_TRACE_SUMMARY=$$PWD/trace.txt POWER_REPORT=power.tmp \
	  POWER_INSTANCES=$$PWD/instances.tsv \
	  openroad -no_splash -no_init -threads $(POWER_THREADS) -exit $(POWER_ROOT)/scripts/power_activity.tcl \
	  > power.log 2>&1; status=$$?; grep '^ERROR\|^POWER' power.log; test $$status -eq 0 || exit 1
	grep '^FIGURE ' $(POWER_WORKLOAD)/sim.log | sed 's/^FIGURE /bench /' >> $(POWER_WORKLOAD)/power.tmp
	mv $(POWER_WORKLOAD)/power.tmp $(POWER_WORKLOAD)/power.rpt
	cat $(POWER_WORKLOAD)/power.rpt
	python3 $(POWER_ROOT)/scripts/power_by_unit.py $(POWER_WORKLOAD)/instances.tsv $(POWER_DEF) \
	  $(POWER_ALLOWANCE_ARGS) \
	  --total $$(awk '$$1 == "power_mw" {print $$2}' $(POWER_WORKLOAD)/power.rpt) --total-source "the script's" \
	  > $(POWER_WORKLOAD)/units.txt
	cp $(POWER_WORKLOAD)/power.rpt $(POWER_BUILD)/workload_$(POWER_PERIOD_PS)ps.rpt
	cp $(POWER_WORKLOAD)/units.txt $(POWER_BUILD)/workload_units_$(POWER_PERIOD_PS)ps.txt
	cat $(POWER_WORKLOAD)/units.txt

# Misses: the testbench's measurement window at POWER_MISS_PERCENT of hits on new lines
# The run goes through every share in turn, and the simulator's trace has a start but no end.
# A whole run therefore gives the window and the verdict, then a second run traces from the
# window's start and stops at its end.
POWER_MISSES = $(POWER_BUILD)/misses

power-misses: power-inputs $(POWER_CELLS)
	rm -rf $(POWER_MISSES) && mkdir -p $(POWER_MISSES)
	@cd $(POWER_MISSES) && /usr/bin/time -f '%e s' -o sim.time $(POWER_SIM) +test=misses \
	  --status status.txt --status-ended > sim.log 2>&1; status=$$?; \
	  grep -v 'warning' sim.log | grep -v '^POWER WINDOW'; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' sim.log && head -n 1 status.txt | grep -qx 'ran 0' \
	  || { echo "power-misses: the simulation failed (exit $$status, $$(paste -sd ' ' status.txt))"; exit 1; }
	python3 $(POWER_ROOT)/scripts/power_trace.py window --log $(POWER_MISSES)/sim.log \
	  --label '^misses: $(POWER_MISS_PERCENT)% of hits on new lines' > $(POWER_MISSES)/window.txt
	@read first last cycles < $(POWER_MISSES)/window.txt; \
	  echo "power-misses: window of $$cycles cycles from $$first ps to $$last ps"; \
	  cd $(POWER_MISSES) && /usr/bin/time -f '%e s' -o trace.time $(POWER_SIM) +test=misses \
	  --activity raw.saif --activity-scope $(subst /,.,$(POWER_SCOPE)) --activity-from $$first -timeout $$last \
	  --status trace_status.txt --status-ended > trace.log 2>&1; \
	  test "$$(paste -sd ' ' trace_status.txt)" = "stopped 0 timeout $$last" \
	  || { echo "power-misses: the traced run did not stop cleanly at $$last ps ($$(paste -sd ' ' trace_status.txt))"; exit 1; }; \
	  grep -qx "POWER WINDOW [0-9]* from_ps $$first to_ps $$last cycles $$cycles" trace.log \
	  || { echo "power-misses: the traced run did not reach the same window"; exit 1; }
	python3 $(POWER_ROOT)/scripts/power_trace.py plain --input $(POWER_MISSES)/raw.saif \
	  --output $(POWER_MISSES)/activity.saif --summary $(POWER_MISSES)/trace.txt --scope $(POWER_SCOPE)
	@read first last cycles < $(POWER_MISSES)/window.txt; \
	  traced=$$(awk '$$1 == "duration_ps" { print $$2 }' $(POWER_MISSES)/trace.txt); \
	  test "$$traced" = "$$((last - first))" \
	  || { echo "power-misses: the trace lasts $$traced ps, the window $$((last - first)) ps"; exit 1; }
	@read first last cycles < $(POWER_MISSES)/window.txt; \
	  cd $(POWER_MISSES) && $(POWER_ENV) POWER_RUN="test=misses" \
	  POWER_WINDOW="window at $(POWER_MISS_PERCENT)% new lines, $$cycles cycles from $$first ps" \
	  POWER_SAIF=$$PWD/activity.saif POWER_TRACE_SUMMARY=$$PWD/trace.txt POWER_REPORT=power.tmp \
	  openroad -no_splash -no_init -threads $(POWER_THREADS) -exit $(POWER_ROOT)/scripts/power_activity.tcl \
	  > power.log 2>&1; status=$$?; grep '^ERROR\|^POWER' power.log; test $$status -eq 0 || exit 1
	grep '^FIGURE miss$(POWER_MISS_PERCENT)_' $(POWER_MISSES)/sim.log | sed 's/^FIGURE /bench /' >> $(POWER_MISSES)/power.tmp
	mv $(POWER_MISSES)/power.tmp $(POWER_MISSES)/power.rpt
	cat $(POWER_MISSES)/power.rpt

# A run on an empty SPEF must fail before it reads anything, whatever the build holds
POWER_CASE = $(POWER_BUILD)/case

power-case:
	mkdir -p $(POWER_CASE)
	@cd $(POWER_CASE) && rm -f power.tmp && $(POWER_ENV) POWER_SPEF=$(POWER_ROOT)/tests/cases/power_empty_spef.txt \
	  POWER_RUN=case POWER_WINDOW=none POWER_SAIF=none POWER_TRACE_SUMMARY=none POWER_REPORT=power.tmp \
	  openroad -no_splash -no_init -threads 1 -exit $(POWER_ROOT)/scripts/power_activity.tcl \
	  > power.log 2>&1; status=$$?; grep '^ERROR\|^POWER' power.log; \
	  test $$status -ne 0 && grep -q "^ERROR power: missing or empty: .*SPEF '$(POWER_ROOT)/tests/cases/power_empty_spef.txt'" power.log && ! test -e power.tmp \
	  && echo "power-case: the empty SPEF fails the power script, as it must"
