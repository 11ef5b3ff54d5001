include = ["signoff/lumbini_sync_n64.limits.toml", "signoff/lumbini_sync.common.toml"]
design = "designs/lumbini_sync_n64.json"

[vars]
build = "build/n64"

[files]
synth = "$build/synth/lumbini_sync_n64.v"
def = "$build/final/lumbini_sync_n64.def"
gds = "$build/final/lumbini_sync_n64.gds"
