include = ["signoff/lumbini_sync.limits.toml", "signoff/lumbini_sync.common.toml", "signoff/lumbini_sync.grid.toml"]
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

# the 75 MHz grade: the base's layout, closed at 90 MHz, under the specification's clocks
[[mode]]
name = "func"
sdc = ["constraints/lumbini_sync_func.sdc"]
vars = { CORE_CLOCK_PERIOD = "13.333" }

[[mode]]
name = "shift"
sdc = ["constraints/lumbini_sync_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lumbini_sync_capture.sdc"]
