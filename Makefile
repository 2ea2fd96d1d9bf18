# Build of belfry_ahf
#
# make bench      testbench runs on the RTL (sign-off's design and bench checks)
# make model      the Murphi models of the miss and replay protocol
# make proof-booth  the proof that the Booth digit survivor of the mutants is equivalent
#                 (proof-booth-bad: the same proof on a change that must fail it)
# make route      synthesis, floorplan, placement, clock tree and routing
# make final      the routed layout, GDS and the layout picture
# make checks     the project's own checks on the last layout
# make views      the hand-off views of release 1.4 (the metal-only change) in build/views;
#                 views-base those of the base's layout of record in build/views_base
# make check-views-cases  the hand-made cases of the views' Liberty check
# make timing-at-period  the layout timed at another clk period (PERIOD_PS), failing ends by stage
# make clock-estimate     clock-net slews on estimated wires against sign-off's extraction
# make hold-buffers       the hold buffers of the layout by stage, endpoint class and unit
# make spare-census       the spare cells of a layout (SPARE_DEF) by master and class, their area,
#                 reach and use, in build/spares (spare-census-cases: its hand-made cases)
# make kit        the late kit update, applied to the installed kit in $(BUILD)/kit
# make eco        the ECO of the layout for a kit update, and checks-eco its checks
# make metal      the metal-only change of release 1.4 on the base's layout of record, and
#                 synth-metal the synthesis of release 1.4's RTL that it is checked against
# make eco-swap-case  the ECO's swap step on a copy of the frozen layout with banned cells
#                 planted, against tests/cases/eco_swap_case/expected.txt
# make signoff    release 1.4 from a clean build: the base and its ECO stage, the metal-only
#                 change, their checks and views, then both sign-off configurations with --release
# make ci         what CI runs

SHELL = /bin/bash

# The installed flow scripts and kits, where the environment does not name them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/flow.mk
include flow/checks.mk
include flow/kit.mk
include flow/eco.mk
include flow/metal.mk
include flow/records.mk
include flow/period.mk
include flow/clockest.mk
include flow/holdbuf.mk
include flow/spares.mk
include tools/sim.mk
include tools/power.mk

SIGNOFF_CONFIG = signoff/$(TOP).toml

.PHONY: bench mutants model proof-booth proof-booth-bad checks signoff ci

# Sign-off reads the updated kit's Liberty for every check that times or models cells
bench: $(KIT_RECORD)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants: $(KIT_RECORD)
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage --out $(BUILD)/signoff/mutants

model:
	$(MAKE) -C model

proof-booth:
	$(MAKE) -C formal booth BUILD=$(abspath $(BUILD))/formal

proof-booth-bad:
	$(MAKE) -C formal booth-bad BUILD=$(abspath $(BUILD))/formal

checks: gate check-floorplan scan-sim reset-sim clock-report clock-slew
	python3 scripts/check_vt.py $(CHECK_DEF)

# Release 1.4 from a clean build: the base layers on the updated kit with their ECO stage, the
# checks of the base's layout of record and its views (in build/views_base), the metal-only
# change with its equivalence check, masks and spares, and release 1.4's views; then both
# sign-off configurations with --release, the base's first, on the same core count as the
# recorded runs (a run repeats exactly only at a fixed count, and at sign-off's default of every
# core the timing audit ran past its time-out). The routed layout before the ECO stage is not
# checked here: the stage mends its last clock-path slew and hold misses. Make stops at the
# first failure; the runs' logs and verdict lines stay in $(BUILD)/signoff.
SIGNOFF_JOBS = 4
SIGNOFF_METAL_CONFIG = signoff/$(TOP)_metal.toml

.PHONY: views-base
views-base:
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile views BUILD=$(BUILD) VIEWS_VARIANT=eco \
	  VIEWS_DIR=$(BUILD)/views_base VIEWS_WORK=$(BUILD)/views_base_work

signoff: final picture equiv eco checks-eco picture-eco proof-booth views-base \
    metal equiv-metal metal-masks spare-census checks-metal picture-metal views
	mkdir -p $(BUILD)/signoff
	@for config in $(SIGNOFF_CONFIG) $(SIGNOFF_METAL_CONFIG); do \
	  name=$$(basename $$config .toml); \
	  echo "signoff: $$config --release, -j $(SIGNOFF_JOBS), started $$(date -u +%FT%TZ)"; \
	  set -o pipefail; signoff run $$config -j $(SIGNOFF_JOBS) --release 2>&1 \
	    | tee $(BUILD)/signoff/release_$$name.log || exit 1; \
	  echo "signoff: $$config verdict, ended $$(date -u +%FT%TZ)"; \
	  echo "  $$(tail -n 1 $(BUILD)/signoff/release_$$name.log)"; \
	done

ci:
	bash .ci/run
