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
