# Murphi models of miss handling and replay

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(or $(TMPDIR),/tmp)/belfry-model
OVERRIDE ?=

HERE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

CHECKS := messages-port messages-traffic messages-drain pipeline-pair pipeline-sets pipeline-three

# Model file, constants changed, liveness proved or not, depth bound (0 for none).
# ONE_SET is the size of release 1.0's checks, three lines in one set and two
# entries. The others use the models' own size, a second set and three entries.
ONE_SET := SECOND_SET=0 LINE_COUNT=3 ENTRY_COUNT=2

messages-port.source := messages
messages-port.set := LANE0_HITS=1 LANE1_HITS=1 ACCESS_LIMIT=2 REQUESTER_RESETS=1 $(ONE_SET)
messages-port.liveness := yes
messages-port.bound := 0

messages-traffic.source := messages
messages-traffic.set := LANE0_HITS=2 LANE1_HITS=1 ACCESS_LIMIT=0
messages-traffic.liveness := yes
messages-traffic.bound := 0

messages-drain.source := messages
messages-drain.set := LANE0_HITS=2 LANE1_HITS=1 ACCESS_LIMIT=1 REQUESTER_RESETS=0 $(ONE_SET)
messages-drain.liveness := no
messages-drain.bound := 0
# The way filled last of a full set took the search from 19.6 to 48.8 million states
messages-drain.limit := 900

pipeline-pair.source := pipeline
pipeline-pair.set := FRONT_STAGES=8 LANE0_SLOTS=1 LANE1_SLOTS=1 QUEUE_SIZE=1 $(ONE_SET)
pipeline-pair.liveness := yes
pipeline-pair.bound := 0

pipeline-sets.source := pipeline
pipeline-sets.set := FRONT_STAGES=1 LANE0_SLOTS=1 LANE1_SLOTS=1 QUEUE_SIZE=1
pipeline-sets.liveness := no
pipeline-sets.bound := 0

pipeline-three.source := pipeline
pipeline-three.set := FRONT_STAGES=1 LANE0_SLOTS=1 LANE1_SLOTS=2 QUEUE_SIZE=2 $(ONE_SET)
pipeline-three.liveness := no
pipeline-three.bound := 45

# The same without the depth bound, outside the five-minute checks
pipeline-full.source := pipeline
pipeline-full.set := FRONT_STAGES=1 LANE0_SLOTS=1 LANE1_SLOTS=2 QUEUE_SIZE=2 $(ONE_SET)
pipeline-full.liveness := no
pipeline-full.bound := 0
pipeline-full.limit := 3600

.PHONY: model $(CHECKS) pipeline-full
model: $(CHECKS)

# Each check regenerates its configured copy, so that OVERRIDE always takes
# effect. A setting that matches no constant line fails the check.
$(CHECKS) pipeline-full:
	mkdir -p $(BUILD)
	cp $(HERE)/$($@.source).m $(BUILD)/$@.m
	for setting in $($@.set) $(OVERRIDE); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  test "$$(grep -c "^  $$name: .*;" $(BUILD)/$@.m)" = 1 || { echo "$@: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(BUILD)/$@.m; \
	done
	if [ "$($@.liveness)" = no ]; then sed -i '/^liveness/,$$d' $(BUILD)/$@.m; fi
	$(RUMUR) --threads $(THREADS) --bound $($@.bound) --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) -std=c11 -O2 -mcx16 -o $(BUILD)/$@.run $(BUILD)/$@.c -lpthread
	if timeout $(or $($@.limit),$(TIME_LIMIT)) $(BUILD)/$@.run > $(BUILD)/$@.log 2>&1 \
	   && grep -q "No error found" $(BUILD)/$@.log; then \
	  echo "$@: no error found"; grep -A2 "State Space Explored" $(BUILD)/$@.log | tail -1; \
	else \
	  echo "$@: FAILED, see $(BUILD)/$@.log"; \
	  grep -m1 -A2 "error trace for\|violated\|deadlock" $(BUILD)/$@.log | grep -v "^$$"; \
	  exit 1; \
	fi
