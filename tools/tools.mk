# synthesis
SYNTH_TOOL ?= gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# place and route, in OpenROAD's commands
PNR_TOOL ?= /usr/local/bin/laypnr
PNR_RUN = $(PNR_TOOL) -exit
FLOW_TOOLS = OPENROAD_EXE=$(PNR_TOOL)
