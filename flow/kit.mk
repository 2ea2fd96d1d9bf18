# Late kit update of ASAP7, applied to the installed kit at build time, and the census of banned cells

KIT          = $(BUILD)/kit
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_SCRIPT   = $(FLOW_ROOT)/scripts/kit_update.py
KIT_JOBS    ?= 4

# Standard-cell Liberty as the platform's WC, TC and BC lists name it; the script holds this
# list to the platform's own. Usage: $(call kit_lib_names,SS,LVT SLVT)
kit_lib_names = $(foreach vt,$(2),$(foreach corner,$(1), \
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib \
  asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz))
kit_lib = $(addprefix $(KIT)/lib/,$(call kit_lib_names,$(1),$(2)))

KIT_VTS        = LVT RVT SLVT
KIT_LIB_NAMES  = $(call kit_lib_names,SS TT FF,$(KIT_VTS))
KIT_LIB_SS     = $(call kit_lib,SS,$(KIT_VTS))
KIT_LIB_TT     = $(call kit_lib,TT,$(KIT_VTS))
KIT_LIB_FF     = $(call kit_lib,FF,$(KIT_VTS))
KIT_LAYER_RC   = $(KIT)/layer_rc.tcl
KIT_RCX_RULES  = $(KIT)/rcx_patterns.rules
KIT_RECORD     = $(KIT)/update.txt
KIT_SOURCES    = $(KIT_SCRIPT) $(FLOW_ROOT)/flow/layer_rc.tcl $(KIT_PLATFORM)/config.mk \
                 $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
                 $(addprefix $(KIT_PLATFORM)/lib/NLDM/,$(KIT_LIB_NAMES))

.PHONY: kit check-banned check-banned-cases kit-force

kit: $(KIT_RECORD)

# The script runs every time and compares a digest of its inputs with the one in the record,
# so the kit is rebuilt on a change of content and the record keeps its date otherwise.
$(KIT_RECORD): $(KIT_SOURCES) kit-force
	@test -n "$(FLOW_HOME)" || (echo "kit: FLOW_HOME is not set"; exit 1)
	@python3 $(KIT_SCRIPT) --platform $(KIT_PLATFORM) --layer-rc $(FLOW_ROOT)/flow/layer_rc.tcl \
	  --out $(KIT) --jobs $(KIT_JOBS) $(KIT_LIB_NAMES)

$(KIT_LIB_SS) $(KIT_LIB_TT) $(KIT_LIB_FF) $(KIT_LAYER_RC) $(KIT_RCX_RULES) $(KIT)/removed_cells.txt: $(KIT_RECORD)

kit-force:

# Census of banned cells in a DEF, by the kit's list of removed cells
BANNED_DEF ?= $(RESULTS)/6_final.def
BANNED_CASES = $(FLOW_ROOT)/tests/cases

check-banned: $(KIT_RECORD)
	python3 $(FLOW_ROOT)/scripts/check_banned.py --removed $(KIT)/removed_cells.txt $(BANNED_DEF)

# Each hand-made case must give its expected exit status
check-banned-cases: $(KIT_RECORD)
	@status=0; for def in $(BANNED_CASES)/banned_*.def; do \
	  want=$$(sed -n 's/^# expect exit //p' $$def); \
	  python3 $(FLOW_ROOT)/scripts/check_banned.py --removed $(KIT)/removed_cells.txt $$def; got=$$?; \
	  if [ "$$got" = "$$want" ]; then echo "PASS banned case $$(basename $$def): exit $$got"; \
	  else echo "FAIL banned case $$(basename $$def): exit $$got, wanted $$want"; status=1; fi; \
	done; exit $$status
