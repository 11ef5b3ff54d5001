# synthesis
SYNTH_TOOL ?= gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# place and route, in OpenROAD's commands
PNR_TOOL ?= /usr/local/bin/laypnr
PNR_RUN = $(PNR_TOOL) -exit
FLOW_TOOLS = OPENROAD_EXE=$(PNR_TOOL)

# placed-design checks: the script's own failures, and any name in the constraints that matches nothing
CHECK_PLACED_RUN = $(PNR_RUN) flow/check_placed.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }; \
  if grep -E "\[WARNING STA-[0-9]+\] .* not found" $(1); then echo "constraints name objects that do not exist"; exit 1; fi

# equivalence of a netlist with the RTL, by default the placed one
EQUIV_NETLIST ?= $(BUILD)/equiv/placed.v
EQUIV_RUN = $(MAKE) --no-print-directory -f tools/equiv.mk BUILD=$(BUILD) VIEWS=$(VIEWS) SRAMS="$(SRAMS)" \
  RTL="$(RTL)" TOP=$(TOP) PARAMETER=$(SYNTH_PARAMETERS) NETLIST=$(EQUIV_NETLIST) check

# simulation of a file list: the bench's top, the log, and a seed for a random two-state start instead of X;
# the bench's defines select the design
SIM_TOOL ?= poppy
SIM_DEFINES = $(addprefix -D,$(BENCH_DEFINES))
FOUR_STATE_RUN = timeout 900 $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads 1 --build-threads 1 \
  -DFUNCTIONAL -DUNIT_DELAY= $(SIM_DEFINES) --timescale 1ns/1ps $(if $(4),+random_start --two-state=random:$(4) \
  --two-state-module lumbini_sync) > $(3) 2>&1 || { grep -v -e "warning" -e "^control " $(3) | tail -20; exit 1; }

# unit benches and netlist runs: four states from X, zero delay, one thread
SIM_OPTIONS = --seed 1 --threads 1 --build-threads 1 -DFUNCTIONAL -DUNIT_DELAY= $(SIM_DEFINES) --timescale 1ns/1ps -nospecify

# a file list with the bench's top, the log, and the bench's plusargs
SIM_RUN = timeout 900 $(SIM_TOOL) sim -f $(1) --top $(2) $(SIM_OPTIONS) $(4) > $(3) 2>&1 || \
  { grep -v "warning" $(3) | tail -20; exit 1; }

# the same for a run whose bench is meant to fail: the simulator may exit 0 or 1 on a failing bench, so only a
# higher status (a time-out or a crash) fails here, and the caller judges the log's verdict
SIM_RUN_TO_FAIL = timeout 900 $(SIM_TOOL) sim -f $(1) --top $(2) $(SIM_OPTIONS) $(4) > $(3) 2>&1; \
  status=$$?; [ $$status -le 1 ] || { grep -v "warning" $(3) | tail -20; exit 1; }

# the same for scripts, which fill in {files}, {top} and {plusargs}
SIM_COMMAND = $(SIM_TOOL) sim -f {files} --top {top} $(SIM_OPTIONS) {plusargs}

# routing layers of the clock trunk nets, by net, in the router's own command
export CLOCK_TRUNK_LAYERS_TCL = $(CURDIR)/tools/clock_trunk_layers.tcl

# Detailed route of the metal-only ECO in the router's own options: antenna cures by metal bridges alone and no
# repeaters, so that no cell is added; and the router's own check of the rerouted wiring.
export ECO_DETAILED_ROUTE_ARGS = -bridge_antennas -no_timing
export ECO_WIRING_CHECK_TCL = $(CURDIR)/tools/eco_wiring_check.tcl

# Two-state runs of a netlist bench: a build in the simulator's Verilator-compatible mode, then its binary. Scripts
# fill in {files}, {top}, {dir} (the build folder), {defines} (more -D options) and {plusargs}; unknown start
# values are random, so a two-state run never shows X.
TWO_STATE_BUILD = $(SIM_TOOL) verilate --binary --timing -j 4 --top-module {top} -f {files} --Mdir {dir} \
  -DFUNCTIONAL -DUNIT_DELAY= $(SIM_DEFINES) {defines} --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style
TWO_STATE_RUN = {dir}/V{top} +verilator+rand+reset+2 {plusargs}
