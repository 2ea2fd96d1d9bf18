# Figures for the run records. Included by the top Makefile after flow/flow.mk and flow/eco.mk.

# Merged GDS without dates
# KLayout writes the time of the merge into the stream, so two merges of one layout differ in
# their bytes. The recipes that make a 6_final.gds run this right after the merge.
GDS_FIX_DATES = python3 $(FLOW_ROOT)/scripts/gds_fix_dates.py

# Routed signal wire by net class
# The total must come within 1% of the wire_length_um of sign-off's last run, so the target
# fails before sign-off has run. Sign-off reads the ECO stage's layout, and so does this.
WIRE_DEF      = $(FLOW_WORK)/results/asap7/$(TOP)/eco/6_final.def
WIRE_SIGNOFF ?= $(BUILD)/signoff/$(TOP)/report.json
WIRE_REPORT   = $(FLOW_WORK)/reports/asap7/$(TOP)/eco/wire_by_class.rpt

.PHONY: wire-by-class
wire-by-class: $(WIRE_REPORT)
	@cat $<

$(WIRE_REPORT): $(WIRE_DEF) $(WIRE_SIGNOFF) $(FLOW_ROOT)/scripts/wire_by_class.py
	mkdir -p $(@D)
	python3 $(FLOW_ROOT)/scripts/wire_by_class.py $(WIRE_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --signoff-report $(WIRE_SIGNOFF) --label eco > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
