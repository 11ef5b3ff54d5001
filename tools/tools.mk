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
