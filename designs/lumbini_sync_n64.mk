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
