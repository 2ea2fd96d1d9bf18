# Layout of belfry_ahf on ASAP7 with OpenROAD-flow-scripts

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/../tools/tools.mk

export DESIGN_NAME     = belfry_ahf
export DESIGN_NICKNAME = belfry_ahf
export PLATFORM        = asap7

export OPENROAD_EXE = $(PNR_OPENROAD)
export NUM_CORES   ?= $(THREADS)

# Synthesis is run ahead of the flow
export SYNTH_BUILD        ?= $(FLOW_DIR)/../build/synth
export SYNTH_NETLIST_FILES = $(SYNTH_BUILD)/belfry_ahf.v
export SDC_FILE            = $(FLOW_DIR)/constraints/func.sdc
export FLOW_SDC            = $(SDC_FILE)
export FLOW_SCAN_FREE      = 1

# Libraries: LVT first, so flops, tree and fill take it, then SLVT
# Every stage takes the late kit update's Liberty and wire values, which make kit writes into
# FLOW_KIT. The macros keep the platform's views, which the update leaves alone.
export LIB_DIR      = $(FLOW_KIT)/lib
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
MACRO_MASTERS       = fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64
MACRO_LIBS          = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(FLOW_KIT)/layer_rc.tcl

# Floorplan
# Release 1.0's outline: 546 rows of 5,540 sites inside a 2.16 um margin, a die of
# 303.48 x 151.74 um
export FLOW_CORE_ROWS    = 546
export FLOW_CORE_SITES   = 5540
export FLOW_CORE_MARGIN  = 2.16
export FLOW_UTILIZATION  = 0.62
# Cell area growth from synthesis, scan twins included, to the routed layout, for the
# utilization estimate. With this value release 1.0's routed design stood at 62.1% of the core.
export FLOW_CELL_GROWTH  = 0.108
export FLOW_CHANNEL      = 18.0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO  = 2 2
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/place_first.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Spare cells (plan, section Spare cells and metal-only changes): one island in each 24 um tile
# of the core with at least 100 placed cells, two where half the tile's flops or more belong
# to control units
export POST_GLOBAL_PLACE_TCL       = $(FLOW_DIR)/spares.tcl
export FLOW_SPARE_TILE             = 24
export FLOW_SPARE_CONTROL_SHARE    = 0.5
export FLOW_SPARE_LEAST_CELLS      = 100
export FLOW_SPARE_REACH            = 30
export FLOW_SPARE_SPREAD           = 5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export FLOW_PIN_REFERENCE   = $(FLOW_DIR)/../signoff/reference/belfry_ahf.lef
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Registers behind these ports within this setup slack (ps) after the tree, not clocked late
# and with this hold slack, get a later clock edge, about 20 ps at SS (cts_post.tcl). A register
# whose new edge would land within the margin (ps) of sign-off's port-skew bound stays on its net:
# run 15's worst moved register read 0.85 ps later at sign-off than this estimate.
export FLOW_PORT_SKEW_PORTS = miss_ready
export FLOW_PORT_SKEW_SLACK = 30
export FLOW_PORT_SKEW_HOLD  = 25
export FLOW_PORT_SKEW_MARGIN = 4

# Repair
# Hold is repaired to 10 ps after the tree and at global route. A wider margin at global
# route pads many ends for few that routing takes under 5 ps; the ECO stage mends those one
# by one (plan, section Hold margin through the stages).
export HOLD_SLACK_MARGIN  = 10
# Setup is repaired to 10 ps: at 625 ps the routed layouts' worst slack landed from 18 ps
# below to 3 ps above an aim of 0, from one placement to the next. An aim of 20 ps added
# about 3,000 hold buffers (plan, section Speed grade of 1.6 GHz).
export SETUP_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
