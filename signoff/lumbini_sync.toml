include = ["signoff/lumbini_sync.limits.toml", "signoff/lumbini_sync.common.toml"]
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/lumbini_sync.v"
def = "$build/final/lumbini_sync.def"
gds = "$build/final/lumbini_sync.gds"

# release 1.5: power at the workload's activity, with every SRAM taken as active (specification, Clock and
# power)
[[goal]]
figure = "power_mw"
max = 135
