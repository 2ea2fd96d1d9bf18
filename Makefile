# Build of belfry_ahf
#
# make bench      testbench runs on the RTL (sign-off's design and bench checks)
# make model      the Murphi models of the miss and replay protocol
# make proof-booth  the proof that the Booth digit survivor of the mutants is equivalent
#                 (proof-booth-bad: the same proof on a change that must fail it)
# make route      synthesis, floorplan, placement, clock tree and routing
# make final      the routed layout, GDS and the layout picture
# make checks     the project's own checks on the layout of record (the ECO stage's database)
# make views      the hand-off views of the layout of record in build/views
# make check-views-cases  the hand-made cases of the views' Liberty check
# make timing-at-period  the layout timed at another clk period (PERIOD_PS), failing ends by stage
# make clock-estimate     clock-net slews on estimated wires against sign-off's extraction
# make hold-buffers       the hold buffers of the layout by stage, endpoint class and unit
# make spare-census       the spare cells of a layout (SPARE_DEF) by master and class, their area,
#                 reach and use, in build/spares (spare-census-cases: its hand-made cases)
# make kit        the late kit update, applied to the installed kit in $(BUILD)/kit
# make eco        the ECO of the layout for a kit update, and checks-eco its checks
# make eco-verdict-case  the ECO stage's verdict on its figures with a router violation written in
# make eco-swap-case  the ECO's swap step on a copy of the frozen layout with banned cells
#                 planted, against tests/cases/eco_swap_case/expected.txt
# make signoff    the release from a clean build: the base layers and their ECO stage, the checks,
#                 equivalence and views of the layout of record, then sign-off with --release
# make ci         what CI runs

SHELL = /bin/bash

# The installed flow scripts and kits, where the environment does not name them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/flow.mk
include flow/checks.mk
include flow/kit.mk
include flow/eco.mk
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

checks: checks-eco reset-sim

# The release from a clean build: the base layers on the updated kit with their ECO stage, the
# checks, equivalence and views of the layout of record (the ECO stage's database), then sign-off
# with --release, on the same core count as the recorded runs (a run repeats exactly only at a
# fixed count, and at sign-off's default of every core the timing audit ran past its time-out).
# Of the routed layout before the ECO stage only the equivalence and the router's DRC count are
# checked, since the stage mends its last clock-path slew and hold misses. Make stops at the
# first failure; the run's log and verdict line stay in $(BUILD)/signoff.
SIGNOFF_JOBS = 4

signoff: final picture eco checks-eco picture-eco equiv proof-booth spare-census views
	mkdir -p $(BUILD)/signoff
	@echo "signoff: $(SIGNOFF_CONFIG) --release, -j $(SIGNOFF_JOBS), started $$(date -u +%FT%TZ)"
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release 2>&1 \
	  | tee $(BUILD)/signoff/release_$(TOP).log
	@echo "signoff: $(SIGNOFF_CONFIG) verdict, ended $$(date -u +%FT%TZ)"
	@echo "  $$(tail -n 1 $(BUILD)/signoff/release_$(TOP).log)"

ci:
	bash .ci/run
