include = ["signoff/belfry_ahf.limits.toml", "signoff/belfry_ahf.common.toml"]
design = "$design"

# Release 1.4: the metal-only change (make metal) on the base layers that belfry_ahf.toml signs
# off. A build made elsewhere is judged with -D build=FOLDER.
[vars]
build = "build"
design = "design.json"
reference = "signoff/reference"

# The patched netlist is held to release 1.4's RTL synthesized on its own (make synth-metal)
[files]
synth = "$build/synth_metal/belfry_ahf.v"
def = "$build/flow/results/asap7/belfry_ahf/metal/6_final.def"
gds = "$build/flow/results/asap7/belfry_ahf/metal/6_final.gds"

# Updated kit, as for the base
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

# Against the base's layout of record: the same cells in the same places, fill included, the same
# pins and outline, and the wires and vias above M7 (plan, section Metal-only change of release
# 1.4). M1 stays as a mask, which make metal-masks shows on the GDS, but the change's own wires
# reach it inside the cells' pins, so it is not held here.
[frozen]
start = "$build/flow/results/asap7/belfry_ahf/eco/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# Footprint of release 1.0, as for the base; the comparison copies name the database as release
# 1.0's views do (flow/checks.mk)
[[rebuilt]]
committed = "$reference/belfry_ahf.lef"
built = "$build/views/reference/belfry_ahf.lef"

[[rebuilt]]
committed = "$reference/belfry_ahf_pins.csv"
built = "$build/views/reference/belfry_ahf_pins.csv"

[[fault]]
patch = "tests/cases/reference_pin_moved.patch"
fails = "rebuilt"

# The clear of register 129, each fault of it caught by the bench (verification plan, section
# Status register)
[[fault]]
patch = "tests/cases/status_clear_any_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_clear_on_read.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_clear_any_address.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_clear_never.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_clear_abandoned.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_clear_clear_wins.patch"
fails = "bench"

# Goals of release 1.3, kept (belfry_ahf.toml gives their reasons)
[[goal]]
figure = "bench_miss2_verdicts_per_kcycle"
min = 1818

[[goal]]
figure = "bench_miss10_verdicts_per_kcycle"
min = 1000

[[goal]]
figure = "bench_miss30_verdicts_per_kcycle"
min = 320

[[goal]]
figure = "power_mw"
max = 160

[[goal]]
figure = "period_ns"
max = 0.625

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
