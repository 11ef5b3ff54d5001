# base, N = 32
DESIGN_FFT_LEN := 32
FFT_LEN ?= $(DESIGN_FFT_LEN)
SYNTH_PARAMETERS = FFT_LEN=$(FFT_LEN)
DESIGN_JSON := design.json
BUILD ?= build
INSTANCE_PREFIX :=
BENCH_DEFINES :=
DOC_SUFFIX :=
# sign-off configurations of its layout, the grade that the layout closes at first: 90 MHz, then 75 MHz
GRADES := lumbini_sync_90mhz lumbini_sync
# release 1.9's synthesized netlist and final DEF (run r97), which this design must rebuild byte for byte
RELEASED_SYNTH_SHA256 := 6c2b318139ad37950641ebd4fb67b5a6de5233da3d43df6a2ab9b0a1de89f2c1
RELEASED_DEF_SHA256 := d964670a523f9b6462023a4c5b5e797bd6c8e12e36e745945b5997a4bb2420ee
