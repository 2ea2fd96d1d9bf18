include = ["signoff/belfry_ahf.limits.toml", "signoff/belfry_ahf.common.toml"]
design = "$design"

# The ECO of the frozen layout for the late kit update (make eco), judged on the updated kit.
# A build made elsewhere is judged with -D build=FOLDER.
[vars]
build = "build"
design = "design_base.json"

# The ECO changes no logic, so the synthesized netlist stays the reference
[files]
synth = "$build/synth/belfry_ahf.v"
def = "$build/flow/results/asap7/belfry_ahf/eco/6_final.def"
gds = "$build/flow/results/asap7/belfry_ahf/eco/6_final.gds"

# Updated kit: Liberty without the banned cells, extraction rules with the M1 to M7
# capacitance raised, both written by make kit
[[corner]]
name = "SS"
role = "slow"
lib = "$build/kit/lib/asap7sc7p5t_*_SS_nldm_*.lib*"
rcx = "$build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = "$build/kit/lib/asap7sc7p5t_*_TT_nldm_*.lib*"
rcx = "$build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = "$build/kit/lib/asap7sc7p5t_*_FF_nldm_*.lib*"
rcx = "$build/kit/rcx_patterns.rules"

# Against the frozen routed layout
[frozen]
start = "$build/flow/results/asap7/belfry_ahf/base/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# The ECO sizes cells and buffers nets on the paths that miss, and removes nothing: at most
# about 1% of the 105,600 placed cells and 2% of the nets change
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_resized"
max = 1000

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000
