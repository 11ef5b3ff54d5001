include = ["signoff/lumbini_sync_90mhz.limits.toml", "signoff/lumbini_sync.common.toml", "signoff/lumbini_sync.grid.toml"]
design = "designs/lumbini_sync_90mhz.json"

[vars]
build = "build"

# the same layout as the 75 MHz grade
[files]
synth = "$build/synth/lumbini_sync.v"
def = "$build/final/lumbini_sync.def"
gds = "$build/final/lumbini_sync.gds"

[[mode]]
name = "func"
sdc = ["constraints/lumbini_sync_func.sdc"]
vars = { CORE_CLOCK_PERIOD = "11.111" }

[[mode]]
name = "shift"
sdc = ["constraints/lumbini_sync_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lumbini_sync_capture.sdc"]
