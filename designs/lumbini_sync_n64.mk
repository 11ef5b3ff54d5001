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
# release 1.6's synthesized netlist and final DEF (run r64), which this design must rebuild byte for byte
RELEASED_SYNTH_SHA256 := aca1c02e8554bed94675857a9209fcc0b0e18b3fc2925ba3ced5909ca39ee6eb
RELEASED_DEF_SHA256 := 61678860d4c8e419ec2999b11ea81753d83f36fed2fb1c9f5fc865965cb5ff31
