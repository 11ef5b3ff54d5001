# derivative, N = 64: the base's RTL under a wrapper, whose instance u_core prefixes every name
DESIGN_FFT_LEN := 64
FFT_LEN := $(DESIGN_FFT_LEN)
SYNTH_PARAMETERS = -
DESIGN_JSON := designs/lumbini_sync_n64.json
BUILD ?= build/n64
INSTANCE_PREFIX := u_core.
BENCH_DEFINES := LUMBINI_SYNC_N64
# its pin and spare tables and pictures stand beside the base's, named with this suffix
DOC_SUFFIX := _n64
# its only sign-off configuration, at 75 MHz
GRADES := lumbini_sync_n64
# release 1.9's synthesized netlist and final DEF (run r98), which this design must rebuild byte for byte
RELEASED_SYNTH_SHA256 := 86266619c2e4cb542758a68ba65c6dcd801775e7057832cbf978b6c45ef33669
RELEASED_DEF_SHA256 := 1635d378a1fc88a6fd32b9b2e1ba1fedfd7850f9d78fd5ed7c18266caff8ce5e
