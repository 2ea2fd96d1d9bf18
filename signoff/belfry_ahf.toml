include = ["signoff/belfry_ahf.limits.toml", "signoff/belfry_ahf.common.toml"]
design = "$design"

# A build made elsewhere is judged with -D build=FOLDER
[vars]
build = "build"
design = "design.json"

[files]
synth = "$build/synth/belfry_ahf.v"
def = "$build/flow/results/asap7/belfry_ahf/base/6_final.def"
gds = "$build/flow/results/asap7/belfry_ahf/base/6_final.gds"
