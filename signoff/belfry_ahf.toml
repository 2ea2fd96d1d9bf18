include = ["signoff/belfry_ahf.limits.toml", "signoff/belfry_ahf.common.toml"]
design = "$design"

# A build made elsewhere is judged with -D build=FOLDER
[vars]
build = "build"
design = "design.json"
reference = "signoff/reference"

# The layout of record is the routed layout after the ECO stage (make eco), which fixes its last
# hold misses on the extracted paths
[files]
synth = "$build/synth/belfry_ahf.v"
def = "$build/flow/results/asap7/belfry_ahf/eco/6_final.def"
gds = "$build/flow/results/asap7/belfry_ahf/eco/6_final.gds"

# Updated kit: the layout is built with it from synthesis on (make kit writes it), so it is
# judged with its Liberty without the banned cells and its extraction rules with the M1 to M7
# capacitance raised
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

# Footprint of release 1.0
# The abstract and the pin order that make views built from release 1.0's ECO database
# (commit 79f9b1c). The unit reserves that outline, those pins in that order and those supply
# straps for every copy, so the views of each later layout must equal them. The abstract is
# compared without the router's own version line (flow/checks.mk).
[[rebuilt]]
committed = "$reference/belfry_ahf.lef"
built = "$build/views/reference/belfry_ahf.lef"

[[rebuilt]]
committed = "$reference/belfry_ahf_pins.csv"
built = "$build/views/belfry_ahf_pins.csv"

# Each reference with one pin moved must fail the comparison
[[fault]]
patch = "tests/cases/reference_pin_moved.patch"
fails = "rebuilt"

[[fault]]
patch = "tests/cases/reference_pin_order.patch"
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

# The three mends of release 1.5, each undone and caught by the bench (verification plan)
[[fault]]
patch = "tests/cases/replacement_lower_way.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/credit_same_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/request_after_reset.patch"
fails = "bench"

# The replacement in a full set of release 1.6, undone and caught by the bench
[[fault]]
patch = "tests/cases/replacement_full_set.patch"
fails = "bench"

# Miss throughput of release 1.1, from the misses run (plan, section Miss throughput): with an L1
# latency of 100 cycles, verdicts per 1,000 cycles with 2%, 10% and 30% of the hits on new lines
[[goal]]
figure = "bench_miss2_verdicts_per_kcycle"
min = 1818

[[goal]]
figure = "bench_miss10_verdicts_per_kcycle"
min = 1000

[[goal]]
figure = "bench_miss30_verdicts_per_kcycle"
min = 320

# Power of release 1.2 at TT on the workload, 10.6% under release 1.1's 179.0 mW (plan,
# section Power)
[[goal]]
figure = "power_mw"
max = 160

# Release 1.3: the 1.6 GHz speed grade, one layout for both parts (plan, section Clocks and
# resets). The locked limit stays the longest period allowed.
[[goal]]
figure = "period_ns"
max = 0.625
