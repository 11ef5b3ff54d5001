# make -f tools/equiv.mk BUILD=.. VIEWS=.. SRAMS=.. RTL=.. TOP=.. PARAMETER=.. NETLIST=.. check
SYNTH_TOOL ?= gatesyn
EQUIV_TOOL ?= eqcheck
THREADS ?= 4
BUDGET_S ?= 1800

# eqcheck refuses a path through a symbolic link and inputs in its own folder
WORK := $(shell mkdir -p $(BUILD)/equiv/in && cd $(BUILD)/equiv && pwd -P)
INPUTS := $(WORK)/in
STAGES := $(WORK)/synth/stages
CELL_LIB := $(realpath $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(realpath $(VIEWS))/$(sram)_TT_1p8V_25C.lib)
empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: check
.DELETE_ON_ERROR:

# synthesis as in the flow, with the inner stages that guide the search
$(WORK)/synth/$(TOP).v: $(RTL) tools/synth.tcl constraints/lumbini_sync_func.sdc $(SRAM_LIBS)
	@mkdir -p $(STAGES)
	SRAM_VIEWS=$(VIEWS) SYNTH_STAGES=$(STAGES) NUM_CORES=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl $(WORK)/synth $(TOP) $(PARAMETER) \
	  $(RTL) > $(WORK)/synth/synth.log 2>&1 || (tail -20 $(WORK)/synth/synth.log; exit 1)

# the RTL as reference, without the scan outputs, which it ties low
$(INPUTS)/ref.v: $(RTL) $(SRAM_LIBS)
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	  --remove-port scan_out --threads $(THREADS) --findings $(INPUTS)/ref.findings -o $@ $(RTL) \
	  > $(INPUTS)/ref.log 2>&1 || (cat $(INPUTS)/ref.log; exit 1)

$(WORK)/job.yaml: tools/equiv.yaml
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIB) $(SRAM_LIBS),'$(lib)'))|" \
	  -e 's|@STAGES@|$(STAGES)|' -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(BUDGET_S)|' $< > $@

# The netlist is copied anew on every call, so that another one can be checked in its place.
check: $(WORK)/synth/$(TOP).v $(INPUTS)/ref.v $(WORK)/job.yaml
	python3 tools/remove_ports.py $(NETLIST) $(INPUTS)/netlist.v --top $(TOP) --port scan_out
	rm -f $(WORK)/report.json $(WORK)/equiv.log
	cd $(WORK) && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; status=$$?; \
	  grep -v 'is at work' $(WORK)/check.log | cut -c 1-400; \
	  echo "equivalence: exit $$status, log $(WORK)/check.log"; exit $$status
