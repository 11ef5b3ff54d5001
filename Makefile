NUM_CORES ?= 8
export NUM_CORES

# One design a call: the base, lumbini_sync (N = 32), or the derivative, lumbini_sync_n64 (N = 64). Its own file
# gives its transform length, design description, build folder and instance prefix; make signoff and make ci
# take both.
DESIGN ?= lumbini_sync
include designs/$(DESIGN).mk
TOP := $(DESIGN)
SIGNOFF_CONFIG := signoff/$(firstword $(GRADES)).toml

# The clock period that the layout closes at, from the design's flow settings, for every tool that reads the
# functional constraints; each sign-off mode sets its own grade's.
CORE_CLOCK_PERIOD := $(shell sed -n 's/^export CORE_CLOCK_PERIOD = //p' flow/$(TOP).mk)
ifeq ($(CORE_CLOCK_PERIOD),)
$(error flow/$(TOP).mk sets no CORE_CLOCK_PERIOD)
endif
export CORE_CLOCK_PERIOD

include tools/tools.mk

VIEWS := $(BUILD)/views
KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef $(VIEWS)/$(sram)_TT_1p8V_25C.lib)
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
CELL_LEF := $(VIEWS)/sky130_fd_sc_hd_merged.lef

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CONSTRAINTS := constraints/lumbini_sync_func.sdc constraints/lumbini_sync_shift.sdc constraints/lumbini_sync_capture.sdc constraints/long_life_grade.tcl

# trial lengths of the base synthesize into a folder of their own
ifeq ($(FFT_LEN),$(DESIGN_FFT_LEN))
SYNTH_DIR := $(BUILD)/synth
else
SYNTH_DIR := $(BUILD)/synth_fft$(FFT_LEN)
endif
NETLIST ?= $(BUILD)/synth/$(TOP).v

FLOW_WORK := $(CURDIR)/$(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/sky130hd/$(TOP)/base
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_NAME=$(TOP) WORK_HOME=$(FLOW_WORK) \
  BUILD_DIR=$(CURDIR)/$(BUILD) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) NUM_CORES=$(NUM_CORES) $(FLOW_TOOLS) \
  SC_LEF=$(CURDIR)/$(CELL_LEF) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth views floorplan place cts route final check-clock-trunk check-clock-tree check-sram-pins check-grade signoff handoff early check-floorplan check-placed picture model fft-bench function ci equiv clean
.DELETE_ON_ERROR:

# run-time SRAM views: the kit's Liberty as it stands, LEF with gate area on every input
views: $(SRAM_VIEWS) $(CELL_LEF)

# run-time cell LEF with the contacts that the cells' own LEF leaves out, as obstructions
$(CELL_LEF): $(PLATFORM_LEF) $(CELL_GDS) flow/cell_contacts.py
	@mkdir -p $(VIEWS)
	$(PYTHON_EXE) flow/cell_contacts.py $(CELL_GDS) $(PLATFORM_LEF) $@

$(VIEWS)/%_TT_1p8V_25C.lib: $(KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/%.lef: $(KIT)/lef/%.lef
	@mkdir -p $(VIEWS)
	awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}' $< > $@

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(RTL) $(CONSTRAINTS) flow/$(TOP).mk tools/synth.tcl $(SRAM_VIEWS)
	@mkdir -p $(SYNTH_DIR)
	SRAM_VIEWS=$(VIEWS) $(SYNTH_RUN) $(SYNTH_DIR) $(TOP) $(SYNTH_PARAMETERS) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || \
	  (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# the layout flow starts from this netlist and the functional constraints
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	@mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(CONSTRAINTS)
	@mkdir -p $(RESULTS)
	cp constraints/lumbini_sync_func.sdc $@

# A stage is made again when the content of its inputs has changed, whatever their dates (flow/stages.py).
STAGES = python3 flow/stages.py
FLOW_INPUTS := $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(SRAM_VIEWS) $(CELL_LEF)

floorplan: $(FLOW_INPUTS)
	$(STAGES) check $(RESULTS) $(CURDIR) $(CURDIR)/$(BUILD) $(TOP)
	$(FLOW) floorplan
	$(STAGES) record $(RESULTS) $(CURDIR) $(CURDIR)/$(BUILD) $(TOP)
	@mkdir -p $(BUILD)/floorplan
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan/floorplan.odb
	DB=$(RESULTS)/2_floorplan.odb DEF=$(BUILD)/floorplan/floorplan.def $(PNR_RUN) flow/write_def.tcl

place: floorplan
	$(STAGES) check $(RESULTS) $(CURDIR) $(CURDIR)/$(BUILD) $(TOP)
	$(FLOW) place
	$(STAGES) record $(RESULTS) $(CURDIR) $(CURDIR)/$(BUILD) $(TOP)
	@mkdir -p $(BUILD)/place
	cp $(RESULTS)/3_3_place_gp.odb $(BUILD)/place/global.odb
	cp $(RESULTS)/3_place.odb $(BUILD)/place/placed.odb
	DB=$(RESULTS)/3_3_place_gp.odb DEF=$(BUILD)/place/global.def $(PNR_RUN) flow/write_def.tcl
	DB=$(RESULTS)/3_place.odb DEF=$(BUILD)/place/placed.def $(PNR_RUN) flow/write_def.tcl

cts: place
	$(STAGES) check $(RESULTS) $(CURDIR) $(CURDIR)/$(BUILD) $(TOP)
	$(FLOW) cts
	$(STAGES) record $(RESULTS) $(CURDIR) $(CURDIR)/$(BUILD) $(TOP)
	@mkdir -p $(BUILD)/cts
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts/cts.odb

route: cts
	$(STAGES) check $(RESULTS) $(CURDIR) $(CURDIR)/$(BUILD) $(TOP)
	$(FLOW) route
	$(STAGES) record $(RESULTS) $(CURDIR) $(CURDIR)/$(BUILD) $(TOP)
	@mkdir -p $(BUILD)/route
	cp $(RESULTS)/5_1_grt.odb $(BUILD)/route/global.odb
	cp $(RESULTS)/5_route.odb $(BUILD)/route/routed.odb

# routed DEF, netlist and GDS, with the top cell's pin shapes also on the drawing datatype
final: route
	$(STAGES) check $(RESULTS) $(CURDIR) $(CURDIR)/$(BUILD) $(TOP)
	$(FLOW) finish
	$(STAGES) record $(RESULTS) $(CURDIR) $(CURDIR)/$(BUILD) $(TOP)
	@mkdir -p $(BUILD)/final
	cp $(RESULTS)/6_final.odb $(BUILD)/final/$(TOP).odb
	cp $(RESULTS)/6_final.def $(BUILD)/final/$(TOP).def
	cp $(RESULTS)/6_final.v $(BUILD)/final/$(TOP).v
	$(PYTHON_EXE) flow/gds_pins.py $(RESULTS)/6_final.gds $(BUILD)/final/$(TOP).gds

# clock slew at every clock-tree pin at each corner and mode, and the insertion delay at the slow corner,
# on the sign-off command's extraction of the final layout
SIGNOFF_OUT ?= $(BUILD)/signoff/$(firstword $(GRADES))
LIBERTY_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
check-clock-tree:
	@mkdir -p $(BUILD)/checks
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do for mode in func shift capture; do \
	  echo "clock tree, $$corner, $$mode"; \
	  target=; [ $$corner = ss_100C_1v60 ] && [ $$mode = func ] && target=INSERTION_TARGET=3.0; \
	  mkdir -p $(BUILD)/checks/clock_tree_$${corner}_$$mode; \
	  env $$target DB=$(BUILD)/final/$(TOP).odb LIBERTY=$(LIBERTY_DIR)/sky130_fd_sc_hd__$$corner.lib VIEWS_DIR=$(VIEWS) \
	    SDC=constraints/lumbini_sync_$$mode.sdc SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    REPORT_DIR=$(BUILD)/checks/clock_tree_$${corner}_$$mode \
	    $(PNR_RUN) flow/report_clock_tree.tcl > $(BUILD)/checks/clock_tree_$${corner}_$$mode.log 2>&1; \
	  status=$$?; grep -E "clock slew|insertion|macro clock|clock tree:" $(BUILD)/checks/clock_tree_$${corner}_$$mode.log; \
	  [ $$status -eq 0 ] || failed=1; done; done; [ -z "$$failed" ]

# The clock tree planner on the sinks that a tree stage listed (SINKS), with the tree settings of the design
# TREE_SETTINGS (this one's by default), so that plans under either design's settings can be set side by side
# before a tree is built; the driver's input capacitance is the slow Liberty's, as the tree stage takes it.
.PHONY: clock-tree-plan
TREE_SETTINGS ?= $(TOP)
SINKS ?= $(subst /results/,/objects/,$(RESULTS))/clock_sinks.txt
PLAN ?= $(BUILD)/checks/clock_tree_plan_$(TREE_SETTINGS).txt
tree_setting = $(lastword $(shell sed -n 's/^export $(1) = //p' flow/config.mk flow/$(TREE_SETTINGS).mk))
clock-tree-plan:
	@mkdir -p $(dir $(PLAN))
	cell=$(call tree_setting,CLOCK_TREE_CELL); \
	cap=$$(python3 -c "import re, sys; text = open(sys.argv[1]).read(); cell = text[text.index('cell (\"' + sys.argv[2] + '\")'):]; \
	  pin = cell[cell.index('pin (\"A\")'):]; print(max(float(value) for value in re.findall(r'(?:rise|fall)_capacitance : ([0-9.]+)', pin[:3000])))" \
	  $(LIBERTY_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $$cell) && \
	python3 flow/clock_tree_plan.py $(SINKS) $(PLAN) --cell $$cell --cell-cap $$cap \
	  --leaf-fanout $(call tree_setting,CLOCK_LEAF_FANOUT) --leaf-cap $(call tree_setting,CLOCK_LEAF_LOAD) \
	  --fanout $(call tree_setting,CLOCK_FANOUT) --cap $(call tree_setting,CLOCK_LOAD) \
	  --min-cap $(call tree_setting,CLOCK_LOAD_MIN) --gate-levels $(call tree_setting,CLOCK_GATE_LEVELS) \
	  --root-cap $(call tree_setting,CLOCK_ROOT_LOAD)

# Wire parasitics of a routed layout against the flow's RC file, beside the spread of its fit on the layout it
# was fitted to (RC_REFERENCE), at both corners; and the flow's estimate of clk at ss, on the final database
# by placement and on the global-routed one by its routes, against the sign-off extraction. READ_RC_DIR must
# name a folder of its own, since the layout's build folder may be another run's.
.PHONY: read-rc
READ_RC_DIR ?= $(BUILD)/rc
RC_FILE ?= flow/set_rc.tcl
RC_REFERENCE ?= r14
RC_REFERENCE_DEF ?= build/$(RC_REFERENCE)/final/lumbini_sync.def
RC_REFERENCE_SPEF ?= build/$(RC_REFERENCE)/handoff/spef/lumbini_sync_CORNER.spef
RC_EXTRACTION ?= $(SIGNOFF_OUT)/parasitics/CORNER.spef
CLOCK_ESTIMATE = env DB=$(1) SDC=constraints/lumbini_sync_func.sdc VIEWS_DIR=$(VIEWS) RC_FILE=$(RC_FILE) \
  SLOW_LIBERTY=$(LIBERTY_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib FAST_LIBERTY=$(LIBERTY_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  PARASITICS=$(2) OUT=$(READ_RC_DIR)/clock_$(3).txt $(PNR_RUN) flow/report_clock_estimate.tcl \
  > $(READ_RC_DIR)/clock_$(3).log 2>&1 || { tail -20 $(READ_RC_DIR)/clock_$(3).log; exit 1; }
read-rc:
	@mkdir -p $(READ_RC_DIR)
	$(call CLOCK_ESTIMATE,$(BUILD)/final/$(TOP).odb,placement,placement)
	$(call CLOCK_ESTIMATE,$(BUILD)/route/global.odb,global_routing,global_routing)
	$(call CLOCK_ESTIMATE,$(BUILD)/final/$(TOP).odb,$(subst CORNER,ss_100C_1v60,$(RC_EXTRACTION)),extracted)
	for pair in slow:ss_100C_1v60 fast:ff_n40C_1v95; do corner=$${pair%%:*}; extraction=$${pair#*:}; \
	  clock=; if [ $$corner = slow ]; then for estimate in placement global_routing; do \
	    clock="$$clock --clock $(READ_RC_DIR)/clock_$$estimate.txt $(READ_RC_DIR)/clock_extracted.txt"; done; fi; \
	  python3 scripts/correlate_rc.py $(BUILD)/final/$(TOP).def $(subst CORNER,$$extraction,$(RC_EXTRACTION)) \
	    --rc $(RC_FILE) --corner $$corner --label $(notdir $(BUILD)) --reference $(RC_REFERENCE_DEF) \
	    $(subst CORNER,$$extraction,$(RC_REFERENCE_SPEF)) --reference-label $(RC_REFERENCE) $$clock \
	    --rst $(READ_RC_DIR)/layers_$$corner.rst > $(READ_RC_DIR)/read_rc_$$corner.txt || exit 1; \
	  cat $(READ_RC_DIR)/read_rc_$$corner.txt; done

# worst setup slack of the SRAM reads (half a cycle after the falling edge) at ss, and worst hold slack into the
# SRAM inputs at ss and ff, on the sign-off command's extraction of the final layout
.PHONY: report-sram-paths
report-sram-paths: $(SRAM_VIEWS)
	@mkdir -p $(BUILD)/checks
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  env DB=$(BUILD)/final/$(TOP).odb LIBERTY=$(LIBERTY_DIR)/sky130_fd_sc_hd__$$corner.lib VIEWS_DIR=$(VIEWS) \
	    SDC=constraints/lumbini_sync_func.sdc SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    $(PNR_RUN) flow/report_sram_paths.tcl > $(BUILD)/checks/sram_paths_$$corner.log 2>&1 || \
	    { tail -5 $(BUILD)/checks/sram_paths_$$corner.log; exit 1; }; \
	  grep "^SRAM" $(BUILD)/checks/sram_paths_$$corner.log | sed "s/^/$$corner: /"; \
	  [ $$(grep -c "^SRAM" $(BUILD)/checks/sram_paths_$$corner.log) -eq 2 ] || exit 1; \
	done

# The long-life grade script in sessions that lack the SRAM Liberty, or set APPLY_CLOCK_TRUNK_RULE to 0, 1
# or another value, on the final layout with its built tree: the first and the last must stop with the
# script's error, 0 must leave the trunk rule out, and 1 must put it on as many nets as the trunk check
# finds above the leaves of the routed trees, and on more than none.
GRADE_DB ?= $(BUILD)/final/$(TOP).odb
GRADE_DEF ?= $(BUILD)/final/$(TOP).def
GRADE_RUN = env DB=$(GRADE_DB) VIEWS_DIR=$(VIEWS) $(1) $(PNR_RUN) flow/check_grade.tcl > $(BUILD)/checks/grade_$(2).log 2>&1
check-grade: $(SRAM_VIEWS)
	@mkdir -p $(BUILD)/checks
	$(call GRADE_RUN,SRAM_VIEWS=0 APPLY_CLOCK_TRUNK_RULE=0,no_views)
	grep -q "constraints stopped: .*long-life grade: no timing view of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8 is loaded" $(BUILD)/checks/grade_no_views.log
	$(call GRADE_RUN,SRAM_VIEWS=1 APPLY_CLOCK_TRUNK_RULE=0,rule_0)
	grep -q "^constraints read" $(BUILD)/checks/grade_rule_0.log
	! grep -q "clock trunk rule on" $(BUILD)/checks/grade_rule_0.log
	$(call GRADE_RUN,SRAM_VIEWS=1 APPLY_CLOCK_TRUNK_RULE=1,rule_1)
	grep -q "^constraints read" $(BUILD)/checks/grade_rule_1.log
	python3 flow/report_clock_trunk.py $(GRADE_DEF) clock_trunk 5 clk axil_clk > $(BUILD)/checks/grade_trunk.log
	ruled=$$(sed -n 's/^clock trunk rule on \([0-9][0-9]*\) nets$$/\1/p' $(BUILD)/checks/grade_rule_1.log); \
	trunks=$$(sed -n 's/^clock trunk nets: \([0-9][0-9]*\) .*/\1/p' $(BUILD)/checks/grade_trunk.log); \
	echo "grade script: trunk rule on $${ruled:-no} nets, trunk check $${trunks:-no} nets"; \
	[ -n "$$ruled" ] && [ -n "$$trunks" ] && [ "$$ruled" -gt 0 ] && [ "$$ruled" -eq "$$trunks" ]
	$(call GRADE_RUN,SRAM_VIEWS=1 APPLY_CLOCK_TRUNK_RULE=yes,rule_yes)
	grep -q "constraints stopped: .*long-life grade: APPLY_CLOCK_TRUNK_RULE is 'yes', it takes 0 or 1" $(BUILD)/checks/grade_rule_yes.log
	@echo "grade script: stops without the SRAM views and on a bad rule value, rule off at 0 and on every trunk net at 1"

# transition at every SRAM address and mask pin at the slow corner, held to the views' 0.04 ns, on the
# sign-off command's extraction of the final layout
# It runs once more with the reference table's last port-1 address inverter, which a tie drives, made a
# clkinv_1, and must then fail at that pin.
SRAM_PINS_RUN = DB=$(BUILD)/final/$(TOP).odb VIEWS_DIR=$(VIEWS) SDC=constraints/lumbini_sync_func.sdc \
  SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef $(PNR_RUN) flow/report_sram_pins.tcl
check-sram-pins: $(SRAM_VIEWS)
	@mkdir -p $(BUILD)/checks
	env REPORT=$(BUILD)/checks/sram_pins.txt $(SRAM_PINS_RUN) > $(BUILD)/checks/sram_pins.log 2>&1 || \
	  { tail -5 $(BUILD)/checks/sram_pins.log; exit 1; }
	grep "SRAM address and mask pins" $(BUILD)/checks/sram_pins.log
	grep -q "over 0.04 ns: 0$$" $(BUILD)/checks/sram_pins.log
	env REPORT=$(BUILD)/checks/sram_pins_weak.txt WEAKEN_CELL='$(INSTANCE_PREFIX)u_reftable.u_ram.u_port1_address_inverter[7].u_cell' \
	  WEAKEN_MASTER=sky130_fd_sc_hd__clkinv_1 $(SRAM_PINS_RUN) > $(BUILD)/checks/sram_pins_weak.log 2>&1 || \
	  { tail -5 $(BUILD)/checks/sram_pins_weak.log; exit 1; }
	grep "SRAM address and mask pins: .* at $(subst .,\.,$(INSTANCE_PREFIX))u_reftable\.u_ram\.u_macro/addr1\[7\], over 0.04 ns: [1-9][0-9]*$$" \
	  $(BUILD)/checks/sram_pins_weak.log

# Both designs rebuilt to GDS, each signed off with the project's own checks, the base in BUILD and the derivative
# in BUILD/n64; the target fails if either fails, after both have run.
.PHONY: signoff-one ci-one
signoff: setup
	status=0; \
	$(MAKE) --no-print-directory signoff-one DESIGN=lumbini_sync BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory signoff-one DESIGN=lumbini_sync_n64 BUILD=$(BUILD)/n64 || status=1; \
	exit $$status

# one design rebuilt to GDS, the sign-off command on it at each of its grades, and the project's own checks;
# every step runs, and the target fails if any did (SIGNOFF_ARGS=--record renews its rows of runs/signoff.csv)
SIGNOFF_ARGS ?=
BASE_CHECKS := $(if $(filter lumbini_sync,$(DESIGN)),bench-n128)
signoff-one: final
	status=0; \
	for grade in $(GRADES); do \
	  signoff run signoff/$$grade.toml -D build=$(BUILD) --out $(BUILD)/signoff/$$grade -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	done; \
	for check in check-released handoff check-floorplan check-placed check-power-sources check-sram-pins check-clock-tree check-clock-trunk check-grade check-spares scan-shift four-state ready-reset $(BASE_CHECKS) reset-clear check-clear-paths netlist-bench ring-gating output-trace bench-mutants patterns pattern-sim fault-inject untestable-proof; do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check SCAN_DB=$(BUILD)/final/$(TOP).odb || status=1; \
	done; \
	exit $$status

# The synthesized netlist and final DEF against the released ones that the design's settings name, if any; then
# once on a copy of the DEF with one line added, which must fail.
.PHONY: check-released
SAME_HASH = test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$(2)"
check-released:
ifeq ($(RELEASED_DEF_SHA256),)
	@echo "released views: none named for $(TOP)"
else
	$(call SAME_HASH,$(BUILD)/synth/$(TOP).v,$(RELEASED_SYNTH_SHA256))
	$(call SAME_HASH,$(BUILD)/final/$(TOP).def,$(RELEASED_DEF_SHA256))
	@mkdir -p $(BUILD)/checks
	{ cat $(BUILD)/final/$(TOP).def; echo "# changed"; } > $(BUILD)/checks/released_changed.def
	! $(call SAME_HASH,$(BUILD)/checks/released_changed.def,$(RELEASED_DEF_SHA256))
	@echo "released views: synthesized netlist $(RELEASED_SYNTH_SHA256) and final DEF $(RELEASED_DEF_SHA256) as released; a changed copy fails"
endif

# hand-off views of the routed block, and their check
# The SPEF and the parasitics under the Liberty models are the sign-off command's extraction of the final
# layout, which the whole run of make signoff writes to $(SIGNOFF_OUT)/parasitics (a run with --only slack
# writes the same files). Each grade gets its functional SDC, with its period, and its own models; each mode,
# corner and grade is modelled in a session of its own, and the shift and capture models, whose constraints are
# the same in every grade, are written once. The check then runs on each grade's models, and once
# more on bad copies (one pin a met2 track off in the LEF, one shift model left out, and a fast functional model
# that carries the slow corner's delays, as one written with several corners loaded would) and must fail on each.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_CORNER_SPEED := ff_n40C_1v95 tt_025C_1v80 ss_100C_1v60
HANDOFF_MODES := func shift capture
HANDOFF_LAYER_MAP := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
VIEWS_CHECK = $(PYTHON_EXE) scripts/check_views.py --top $(TOP) --netlist $(HANDOFF)/$(TOP).v \
  --netlist-pg $(HANDOFF)/$(TOP).pg.v --def $(BUILD)/final/$(TOP).def --gds $(HANDOFF)/$(TOP).gds \
  --layer-map $(HANDOFF_LAYER_MAP) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
  --corner-speed $(HANDOFF_CORNER_SPEED) --shift-mode shift \
  --clocks clk axil_clk $(foreach corner,$(HANDOFF_CORNERS),--spef $(HANDOFF)/spef/$(TOP)_$(corner).spef) \
  --signoff-report $(BUILD)/signoff/$(1)/report.json
# The hand-off SDCs are written from the repository's constraints so that they load from the hand-off folder
# alone: the grade script beside them, and each port budget counted from the reference pin that the sign-off
# chose at each corner (scripts/handoff_sdc.py). The functional SDC is written for each grade, with its period.
# Their check copies the hand-off folder alone to a temporary
# folder and times it there at each grade, mode and corner, against the sign-off's figures; it runs once more on
# a copy of the SDCs that sources the grade script from the repository and on one that lost the output delay of
# est_valid, and must fail on each.
HANDOFF_GRADED_MODES := func
SDC_CHECK = $(PYTHON_EXE) scripts/check_handoff_sdc.py --handoff $(HANDOFF) --top $(TOP) \
  $(foreach grade,$(GRADES),--grade $(grade) $(BUILD)/signoff/$(grade)) --modes $(HANDOFF_MODES) \
  --graded-modes $(HANDOFF_GRADED_MODES) --corners $(HANDOFF_CORNERS) \
  --cell-liberty $(LIBERTY_DIR)/sky130_fd_sc_hd__CORNER.lib --macro-liberty $(foreach sram,$(SRAMS),$(KIT)/lib/$(sram)_TT_1p8V_25C.lib) \
  --jobs $(NUM_CORES)
BAD_SDC_GRADE = $(firstword $(GRADES))
BAD_SDC_RUN = $(BAD_SDC_GRADE):func:ss_100C_1v60
HANDOFF_SHARED_MODES := $(filter-out $(HANDOFF_GRADED_MODES),$(HANDOFF_MODES))
grade_period = $(shell sed -n 's/^vars = { CORE_CLOCK_PERIOD = "\([0-9.]*\)" }$$/\1/p' signoff/$(1).toml)
handoff: $(SRAM_VIEWS)
	rm -rf $(HANDOFF)
	@for corner in $(HANDOFF_CORNERS); do [ -s $(SIGNOFF_OUT)/parasitics/$$corner.spef ] || \
	  { echo "no extraction at $$corner: $(SIGNOFF_OUT)/parasitics/$$corner.spef is missing, run make signoff"; \
	    exit 1; }; done
	mkdir -p $(HANDOFF)/lib $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/work
	$(PYTHON_EXE) scripts/check_gds_macros.py $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).def \
	  $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef)
	cp $(BUILD)/final/$(TOP).gds $(HANDOFF)/$(TOP).gds
	DB=$(BUILD)/final/$(TOP).odb NETLIST=$(HANDOFF)/$(TOP).v NETLIST_PG=$(HANDOFF)/$(TOP).pg.v \
	  LEF=$(HANDOFF)/$(TOP).lef $(PNR_RUN) flow/handoff_layout.tcl > $(HANDOFF)/work/layout.log 2>&1 || \
	  { tail -20 $(HANDOFF)/work/layout.log; exit 1; }
	$(foreach grade,$(GRADES),test -n "$(call grade_period,$(grade))" && mkdir -p $(HANDOFF)/lib/$(grade) &&) true
	$(PYTHON_EXE) scripts/handoff_sdc.py --out $(HANDOFF)/sdc --modes $(HANDOFF_MODES) --graded-modes $(HANDOFF_GRADED_MODES) \
	  $(foreach grade,$(GRADES),--grade $(grade) $(call grade_period,$(grade)) $(BUILD)/signoff/$(grade))
	for mode in $(HANDOFF_MODES); do \
	  sdc=$(HANDOFF)/work/lumbini_sync_$${mode}_model.sdc; \
	  sed '/^[[:space:]]*set_driving_cell /d' constraints/lumbini_sync_$$mode.sdc > $$sdc && \
	    ! grep -n set_driving_cell $$sdc || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF)/spef/$(TOP)_$$corner.spef || exit 1; \
	done
	$(MAKE) --no-print-directory -j $(NUM_CORES) handoff-models
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_SHARED_MODES); do \
	  $(foreach grade,$(wordlist 2,9,$(GRADES)),cp $(HANDOFF)/lib/$(firstword $(GRADES))/$(TOP)_$${mode}_$$corner.lib $(HANDOFF)/lib/$(grade)/ &&) true; \
	done; done
	$(foreach grade,$(GRADES),$(call VIEWS_CHECK,$(grade)) --lef $(HANDOFF)/$(TOP).lef --liberty-dir $(HANDOFF)/lib/$(grade) &&) true
	mkdir -p $(HANDOFF)/work/bad/lib
	awk -v CONVFMT=%.4f -v OFMT=%.4f '/^  PIN scan_in\[0\]$$/ {pin = 1} \
	  pin && $$1 == "RECT" {$$2 += 0.46; $$4 += 0.46; pin = 0} {print}' \
	  $(HANDOFF)/$(TOP).lef > $(HANDOFF)/work/bad/$(TOP).lef
	cp $(HANDOFF)/lib/$(firstword $(GRADES))/*.lib $(HANDOFF)/work/bad/lib/ && rm $(HANDOFF)/work/bad/lib/$(TOP)_shift_tt_025C_1v80.lib
	sed -e 's/^library ($(TOP)_func_ss_100C_1v60) {$$/library ($(TOP)_func_ff_n40C_1v95) {/' \
	  -e 's/^  nom_temperature : 100.0;$$/  nom_temperature : -40.0;/' -e 's/^  nom_voltage : 1.60;$$/  nom_voltage : 1.95;/' \
	  $(HANDOFF)/lib/$(firstword $(GRADES))/$(TOP)_func_ss_100C_1v60.lib > $(HANDOFF)/work/bad/lib/$(TOP)_func_ff_n40C_1v95.lib
	$(call VIEWS_CHECK,$(firstword $(GRADES))) --lef $(HANDOFF)/work/bad/$(TOP).lef --liberty-dir $(HANDOFF)/work/bad/lib \
	  > $(HANDOFF)/work/bad/check.log; [ $$? -eq 1 ]
	grep "^pin scan_in\[0\]: LEF shape met2 .* is not in the DEF$$" $(HANDOFF)/work/bad/check.log
	grep "^Liberty: no shift model at tt_025C_1v80 " $(HANDOFF)/work/bad/check.log
	grep "^Liberty func: .* takes .* ns at ff_n40C_1v95, not less than .* ns at tt_025C_1v80$$" $(HANDOFF)/work/bad/check.log
	tail -1 $(HANDOFF)/work/bad/check.log
	$(SDC_CHECK) --work $(HANDOFF)/work/sdc_check > $(HANDOFF)/work/sdc_check.log || { cat $(HANDOFF)/work/sdc_check.log; exit 1; }
	cat $(HANDOFF)/work/sdc_check.log
	mkdir -p $(HANDOFF)/work/bad/sdc_source $(HANDOFF)/work/bad/sdc_output_delay
	for sdc in $(HANDOFF)/sdc/*.sdc; do \
	  sed 's/^source \[file join \[file dirname \[info script\]\] long_life_grade.tcl\]$$/source constraints\/long_life_grade.tcl/' \
	    $$sdc > $(HANDOFF)/work/bad/sdc_source/$$(basename $$sdc) && \
	  grep -q "^source constraints/long_life_grade.tcl$$" $(HANDOFF)/work/bad/sdc_source/$$(basename $$sdc) || exit 1; \
	done
	cp $(HANDOFF)/sdc/long_life_grade.tcl $(HANDOFF)/work/bad/sdc_source/
	cp $(HANDOFF)/sdc/* $(HANDOFF)/work/bad/sdc_output_delay/
	sed -i 's/^set estimates \[get_ports {est_valid /set estimates [get_ports {/' \
	  $(HANDOFF)/work/bad/sdc_output_delay/$(BAD_SDC_GRADE)_func.sdc
	! grep -q "est_valid" $(HANDOFF)/work/bad/sdc_output_delay/$(BAD_SDC_GRADE)_func.sdc
	$(SDC_CHECK) --work $(HANDOFF)/work/bad/sdc_check_source --sdc-dir $(HANDOFF)/work/bad/sdc_source \
	  --only $(BAD_SDC_RUN) > $(HANDOFF)/work/bad/sdc_source.log; [ $$? -eq 1 ]
	grep "^sdc/$(BAD_SDC_GRADE)_func.sdc:[0-9]*: reads a file outside the hand-off folder: source constraints/long_life_grade.tcl$$" \
	  $(HANDOFF)/work/bad/sdc_source.log
	grep "^$(subst :, ,$(BAD_SDC_RUN)): session failed: .*couldn't read file \"constraints/long_life_grade.tcl\"" \
	  $(HANDOFF)/work/bad/sdc_source.log
	tail -1 $(HANDOFF)/work/bad/sdc_source.log
	$(SDC_CHECK) --work $(HANDOFF)/work/bad/sdc_check_output_delay --sdc-dir $(HANDOFF)/work/bad/sdc_output_delay \
	  --only $(BAD_SDC_RUN) > $(HANDOFF)/work/bad/sdc_output_delay.log; [ $$? -eq 1 ]
	grep "^$(subst :, ,$(BAD_SDC_RUN)): port est_valid setup: hand-off none, sign-off [0-9.]* ns$$" \
	  $(HANDOFF)/work/bad/sdc_output_delay.log
	grep "^$(subst :, ,$(BAD_SDC_RUN)): check_setup: There is 1 output port missing set_output_delay\. est_valid$$" \
	  $(HANDOFF)/work/bad/sdc_output_delay.log
	tail -1 $(HANDOFF)/work/bad/sdc_output_delay.log

# Timing models, one session for each mode, grade and corner, run side by side; a mode whose constraints do not
# depend on the grade is modelled with the first grade only, and make handoff copies it to the others.
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach mode,$(HANDOFF_GRADED_MODES),$(foreach grade,$(GRADES),$(HANDOFF)/lib/$(grade)/$(TOP)_$(mode)_$(corner).lib)) \
  $(foreach mode,$(HANDOFF_SHARED_MODES),$(HANDOFF)/lib/$(firstword $(GRADES))/$(TOP)_$(mode)_$(corner).lib))
model_grade = $(patsubst %/,%,$(dir $*))
model_corner = $(strip $(foreach corner,$(HANDOFF_CORNERS),$(if $(filter %_$(corner),$*),$(corner))))
model_mode = $(patsubst $(TOP)_%_$(model_corner),%,$(notdir $*))
model_period = $(if $(filter $(model_mode),$(HANDOFF_GRADED_MODES)),$(call grade_period,$(model_grade)))
model_log = $(HANDOFF)/work/timing_$(model_grade)_$(model_mode)_$(model_corner).log
.PHONY: handoff-models
handoff-models: $(HANDOFF_MODELS)
$(HANDOFF)/lib/%.lib:
	env CORE_CLOCK_PERIOD=$(model_period) DB=$(BUILD)/final/$(TOP).odb LIBERTY=$(LIBERTY_DIR)/sky130_fd_sc_hd__$(model_corner).lib \
	  VIEWS_DIR=$(VIEWS) SPEF=$(SIGNOFF_OUT)/parasitics/$(model_corner).spef SDC=$(HANDOFF)/work/lumbini_sync_$(model_mode)_model.sdc \
	  MODEL=$@ $(PNR_RUN) flow/handoff_timing.tcl > $(model_log) 2>&1 || { tail -20 $(model_log); exit 1; }
	grep -e "^worst slack" -e "^clock split" $(model_log) | sed "s/^/$(model_grade) $(model_mode) $(model_corner) /"

# spare clusters of the final layout: the mix, ties and open outputs, and a cluster within 200 um of every
# logic cell; the share is taken of the layout's own logic cells (Specification, Spare cells)
SPARE_LEFS = --lef $(PLATFORM_LEF) $(foreach sram,$(SRAMS),--lef $(VIEWS)/$(sram).lef)
SPARE_DEF ?= $(BUILD)/final/$(TOP).def
check-spares: $(SRAM_VIEWS)
	python3 scripts/spare_cells.py check --def $(SPARE_DEF) $(SPARE_LEFS) $(if $(SPARES_USED),--used $(SPARES_USED))

# table of the spares for the integration notes; RUN names the run that made the DEF
spare-table: $(SRAM_VIEWS)
	python3 scripts/spare_cells.py table --def $(SPARE_DEF) $(SPARE_LEFS) --run "$(RUN)" --out doc/spare_cells$(DOC_SUFFIX).rst \
	  $(if $(DOC_SUFFIX),--title "$(TOP) spare cells")

# clock nets above the leaf level on the trunk rule, and on met3 and met4 apart from the jogs into pins
check-clock-trunk:
	python3 flow/report_clock_trunk.py $(BUILD)/final/$(TOP).def clock_trunk 5 clk axil_clk

early:
	status=0; \
	for grade in $(GRADES); do \
	  signoff run signoff/$$grade.toml -D build=$(BUILD) --early $(BUILD)/place/placed.def --out $(BUILD)/signoff/early/$$grade \
	    -j $(NUM_CORES) || status=1; \
	done; \
	exit $$status

check-floorplan: $(SRAM_VIEWS)
	python3 scripts/check_floorplan.py --config flow/config.mk --config flow/$(TOP).mk --floorplan $(BUILD)/floorplan/floorplan.def \
	  --placed $(BUILD)/place/placed.def --lef $(PLATFORM_LEF) $(foreach sram,$(SRAMS),--lef $(VIEWS)/$(sram).lef)

# gate netlist of the placed design, with the scan chains stitched
$(BUILD)/equiv/placed.v: $(BUILD)/place/placed.odb
	@mkdir -p $(dir $@)
	DB=$< NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl > $(BUILD)/equiv/write_netlist.log 2>&1 || \
	  (cat $(BUILD)/equiv/write_netlist.log; exit 1)

# equivalence of the placed netlist with the RTL
equiv: $(EQUIV_NETLIST) $(SRAM_VIEWS)
	$(EQUIV_RUN)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth_fft* $(BUILD)/views $(BUILD)/flow $(BUILD)/floorplan $(BUILD)/place

# pictures of the routed layout, of its clock nets and of its spare clusters, for the documents
picture: $(SRAM_VIEWS)
	for picture in routed clock spares; do \
	  QT_QPA_PLATFORM=offscreen FLOW_DIR=$(CURDIR)/flow VIEWS_DIR=$(VIEWS) DEF=$(BUILD)/final/$(TOP).def \
	    PICTURE=$$picture IMAGE=$(CURDIR)/doc/images/$${picture}$(DOC_SUFFIX).png openroad -exit flow/picture.tcl \
	    > $(BUILD)/picture_$$picture.log 2>&1 || { tail -5 $(BUILD)/picture_$$picture.log; exit 1; }; \
	done

# IR feed points of each sign-off configuration of the design against those that flow/power_sources.tcl prints
# from its floorplan; the other design's configuration must fail against the same floorplan
.PHONY: check-power-sources
OTHER_DESIGN = $(if $(filter lumbini_sync,$(TOP)),lumbini_sync_n64,lumbini_sync)
check-power-sources:
	@mkdir -p $(BUILD)/checks
	DB=$(BUILD)/floorplan/floorplan.odb $(PNR_RUN) flow/power_sources.tcl > $(BUILD)/checks/power_sources.txt 2>&1 || \
	  { tail -5 $(BUILD)/checks/power_sources.txt; exit 1; }
	for grade in $(GRADES); do \
	  python3 scripts/check_power_sources.py --printed $(BUILD)/checks/power_sources.txt --config signoff/$$grade.toml || exit 1; \
	done
	python3 scripts/check_power_sources.py --printed $(BUILD)/checks/power_sources.txt \
	  --config signoff/$(OTHER_DESIGN).toml > $(BUILD)/checks/power_sources_other.log; [ $$? -eq 1 ]
	grep -q "^FAIL" $(BUILD)/checks/power_sources_other.log
	@echo "feed points: signoff/$(OTHER_DESIGN).toml fails against this floorplan, as it must"

# no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies
check-placed: $(SRAM_VIEWS)
	@mkdir -p $(BUILD)/checks
	DB=$(BUILD)/place/placed.odb VIEWS_DIR=$(VIEWS) SDC=constraints/lumbini_sync_func.sdc REPORT_DIR=$(BUILD)/checks \
	  $(call CHECK_PLACED_RUN,$(BUILD)/checks/check_placed.log)

# reference model self-checks, and the committed cases of every length (N = 64 in tests/cases/n64, N = 128 in
# tests/cases/n128) equal to what the generator writes now into an emptied folder
model:
	python3 model/test_model.py
	@rm -rf $(BUILD)/cases
	@mkdir -p $(BUILD)/cases
	python3 model/make_cases.py --out $(BUILD)/cases > $(BUILD)/cases/make_cases.log
	diff -r -x README.rst -x make_cases.log tests/cases $(BUILD)/cases
	diff -r -x README.rst tests/cases/n64 $(BUILD)/cases/n64

# transform unit bench (design review O1): both forms at N = 32, 64 and 128 against the model
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
fft-bench:
	@mkdir -p $(BUILD)/fft_bench
	printf "%s\n" $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v rtl/ls_fft_pkg.sv rtl/ls_twiddle_pkg.sv \
	  rtl/ls_clock_gate.sv rtl/ls_fft_rotator.sv rtl/ls_fft_butterfly.sv rtl/ls_fft.sv tb/ls_fft_tb.sv \
	  > $(BUILD)/fft_bench/files.f
	$(call SIM_RUN,$(BUILD)/fft_bench/files.f,ls_fft_tb,$(BUILD)/fft_bench/run.log,+period_ns=$(CORE_CLOCK_PERIOD))
	grep -E "^(fft|ERROR|BENCH)" $(BUILD)/fft_bench/run.log
	tail -n 20 $(BUILD)/fft_bench/run.log | grep -qx "BENCH PASS"

# ring clock gating unit bench: bank clocks with their closing edge, read capture, core reset and scan, in four
# states; RING_GATING_SOURCE may name another copy of the RTL. The simulator may exit 0 on a failing bench, so
# the verdict is the last BENCH line.
.PHONY: ring-gating
RING_GATING_SOURCE ?= .
RING_GATING_WORK ?= $(BUILD)/ring_gating
RING_GATING_SRAM = $(FOUR_STATE_WORK)/sky130_sram_2kbyte_1rw1r_32x512_8.v
ring-gating:
	@mkdir -p $(RING_GATING_WORK)
	$(MAKE) --no-print-directory $(RING_GATING_SRAM)
	printf "%s\n" $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(RING_GATING_SRAM) \
	  $(addprefix $(RING_GATING_SOURCE)/rtl/,ls_clock_gate.sv ls_sram_512x32.sv ls_ring.sv) tb/ring_gating_tb.sv \
	  > $(RING_GATING_WORK)/files.f
	$(call SIM_RUN,$(RING_GATING_WORK)/files.f,ring_gating_tb,$(RING_GATING_WORK)/run.log,+period_ns=$(CORE_CLOCK_PERIOD))
	grep -E "^(ring gating|ERROR|BENCH)" $(RING_GATING_WORK)/run.log | tail -n 30
	grep "^BENCH" $(RING_GATING_WORK)/run.log | tail -n 1 | grep -qx "BENCH PASS"

# the sign-off command's function checks on the RTL and the testbench, under the configuration of the grade
# that the layout closes at
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
function:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function -j $(NUM_CORES)

.PHONY: scan-shift four-state

# pattern through every scan chain of the placed netlist in shift mode, each chain as long as its traced count
SCAN_DB ?= $(BUILD)/place/placed.odb
SCAN_WORK ?= $(BUILD)/scan_shift
SCAN_NETLIST ?= $(SCAN_WORK)/placed.v

$(SCAN_WORK)/placed.v: $(SCAN_DB)
	@mkdir -p $(dir $@)
	DB=$< NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl > $(SCAN_WORK)/write_netlist.log 2>&1 || \
	  (cat $(SCAN_WORK)/write_netlist.log; exit 1)

scan-shift: $(SCAN_NETLIST) $(SRAM_VIEWS)
	SIMULATOR="$(SIM_COMMAND)" python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(SCAN_WORK) \
	  --lef $(PLATFORM_LEF) $(foreach sram,$(SRAMS),--lef $(VIEWS)/$(sram).lef) $(if $(SPARES_USED),--used $(SPARES_USED))

# Python packages of the test tools, pinned, in a virtual environment of the checkout; pip keeps no cache and
# reads nothing from HOME, so that a clean account gets the same set
.PHONY: setup patterns
VENV ?= build/venv
VENV_PYTHON := $(VENV)/bin/python
setup: $(VENV)/installed.txt

$(VENV)/installed.txt: dft/requirements.txt
	rm -rf $(VENV)
	python3 -m venv $(VENV)
	env HOME=$(CURDIR)/$(VENV) PIP_NO_CACHE_DIR=1 PIP_DISABLE_PIP_VERSION_CHECK=1 \
	  $(VENV_PYTHON) -m pip install --quiet --no-cache-dir --only-binary=:all: -r dft/requirements.txt
	$(VENV_PYTHON) -m pip freeze > $@

# Stuck-at patterns of the routed netlist (dft/atpg.py): chain flush, one reset pattern a reset port and capture
# patterns, with the fault list and the coverage report. PATTERN_NETLIST and PATTERN_DEF may name another
# build's final layout; the outputs stay in PATTERN_OUT.
PATTERN_NETLIST ?= $(BUILD)/final/$(TOP).v
PATTERN_DEF ?= $(BUILD)/final/$(TOP).def
PATTERN_OUT ?= $(BUILD)/patterns
PATTERN_THREADS ?= $(NUM_CORES)
PATTERN_ARGS ?=
FAULT_SIMULATOR := $(BUILD)/dft/fsim.so

$(FAULT_SIMULATOR): dft/fsim.cpp
	@mkdir -p $(dir $@)
	g++ -O2 -Wall -shared -fPIC -o $@ $< -lpthread

patterns: setup $(FAULT_SIMULATOR)
	@mkdir -p $(PATTERN_OUT)
	$(VENV_PYTHON) dft/atpg.py --design $(TOP) --prefix "$(INSTANCE_PREFIX)" --netlist $(PATTERN_NETLIST) \
	  --def $(PATTERN_DEF) --liberty $(LIBERTY_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  $(foreach sram,$(SRAMS),--macro-lef $(KIT)/lef/$(sram).lef) --library $(FAULT_SIMULATOR) \
	  --threads $(PATTERN_THREADS) --out $(PATTERN_OUT) $(PATTERN_ARGS) > $(PATTERN_OUT)/atpg.log 2>&1; \
	  status=$$?; cat $(PATTERN_OUT)/atpg.log; exit $$status
	mkdir -p $(HANDOFF)/patterns
	cp $(foreach file,patterns faults.tsv coverage.rst,$(PATTERN_OUT)/$(TOP).$(file)) $(HANDOFF)/patterns/

# the design's coverage report, for the documents
.PHONY: coverage-table
coverage-table:
	cp $(PATTERN_OUT)/$(TOP).coverage.rst doc/coverage$(DOC_SUFFIX).rst

# RTL from an unknown start: every control output known after both resets at their minimum lengths, and the
# same from random starts, which an X-optimistic if statement cannot hide
FOUR_STATE_SOURCE ?= .
FOUR_STATE_WORK ?= $(BUILD)/four_state
FOUR_STATE_FILES := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
  $(foreach sram,$(SRAMS),$(FOUR_STATE_WORK)/$(sram).v) $(addprefix $(FOUR_STATE_SOURCE)/,$(RTL)) tb/four_state_tb.sv
RANDOM_STARTS ?= 1 2 3

# run-time SRAM models, quiet
$(FOUR_STATE_WORK)/%.v: $(KIT)/verilog/%.v
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q "parameter VERBOSE = 0 ;" $@

four-state: $(FOUR_STATE_FILES)
	printf "%s\n" $(FOUR_STATE_FILES) > $(FOUR_STATE_WORK)/files.f
	$(call FOUR_STATE_RUN,$(FOUR_STATE_WORK)/files.f,four_state_tb,$(FOUR_STATE_WORK)/unknown.log)
	grep -qx "FOUR STATE PASS [0-9]* cycles" $(FOUR_STATE_WORK)/unknown.log
	grep "^control " $(FOUR_STATE_WORK)/unknown.log > $(FOUR_STATE_WORK)/unknown.txt
	test "$$(wc -l < $(FOUR_STATE_WORK)/unknown.txt)" = \
	  "$$(sed -n 's/^FOUR STATE PASS \([0-9]*\) cycles$$/\1/p' $(FOUR_STATE_WORK)/unknown.log)"
	for start in $(RANDOM_STARTS); do \
	  $(call FOUR_STATE_RUN,$(FOUR_STATE_WORK)/files.f,four_state_tb,$(FOUR_STATE_WORK)/random_$$start.log,$$start) \
	    || exit 1; \
	  grep -qx "FOUR STATE PASS [0-9]* cycles" $(FOUR_STATE_WORK)/random_$$start.log || exit 1; \
	  grep "^control " $(FOUR_STATE_WORK)/random_$$start.log > $(FOUR_STATE_WORK)/random_$$start.txt; \
	  diff $(FOUR_STATE_WORK)/unknown.txt $(FOUR_STATE_WORK)/random_$$start.txt | head -6; \
	  cmp -s $(FOUR_STATE_WORK)/unknown.txt $(FOUR_STATE_WORK)/random_$$start.txt || \
	    { echo "control outputs after reset depend on the start state ($$start)"; exit 1; }; \
	done

# Metal-only ECO on a routed layout: the nets whose pins differ between START_DEF (this build's final layout) and
# EDITED_DEF, the patched copy that an ECO script writes, are routed again, and every other net keeps the start
# layout's wiring (flow/eco.mk). Results go to ECO_DIR/final.
.PHONY: eco-route
ECO_DIR ?= $(CURDIR)/$(BUILD)/eco
eco-route: $(SRAM_VIEWS) $(CELL_LEF)
	@test -n "$(EDITED_DEF)" || { echo "EDITED_DEF names the ECO script's edited DEF"; exit 1; }
	$(MAKE) --no-print-directory -f flow/eco.mk BUILD_DIR=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES) \
	  EDITED_DEF=$(EDITED_DEF) ECO_DIR=$(ECO_DIR) eco

# continuous integration: model, unit benches and the base's top at N = 128, then for each design the sign-off's
# function checks, the flow through placement with its checks, equivalence and the early sign-off
ci: model fft-bench ring-gating bench-n128
	$(MAKE) --no-print-directory ci-one DESIGN=lumbini_sync BUILD=$(BUILD)
	$(MAKE) --no-print-directory ci-one DESIGN=lumbini_sync_n64 BUILD=$(BUILD)/n64

ci-one: function output-trace bench-mutants reset-clear synth place check-placed check-floorplan check-power-sources equiv early

# power by part and by each clock gate's branch, from the sign-off's per-instance power of the final layout,
# beside that of the layout in POWER_BEFORE (release 1.4's by default)
.PHONY: power-parts
POWER_BEFORE ?= build/r44
POWER_BEFORE_TOP ?= lumbini_sync
POWER_BEFORE_PREFIX ?=
power-parts:
	python3 scripts/power_parts.py $(SIGNOFF_OUT)/power/instances.tsv $(BUILD)/final/$(TOP).v \
	  --limits signoff/$(TOP).limits.toml --label $(notdir $(BUILD)) --gates --prefix "$(INSTANCE_PREFIX)" \
	  --before $(POWER_BEFORE)/signoff/$(POWER_BEFORE_TOP)/power/instances.tsv \
	  $(POWER_BEFORE)/final/$(POWER_BEFORE_TOP).v --before-prefix "$(POWER_BEFORE_PREFIX)" \
	  --before-label $(notdir $(POWER_BEFORE))

# pin order table of the routed layout, for the integration notes; RUN names the run that made the DEF
.PHONY: pin-table check-spares spare-table
PIN_DEF ?= $(BUILD)/final/$(TOP).def
pin-table:
	python3 scripts/pin_table.py --def $(PIN_DEF) --run "$(RUN)" --out doc/pins$(DOC_SUFFIX).rst

# every run of the testbench in the simulator in four states on the routed netlist (zero delay), where the
# bench's check of unknown inputs and its outputs' unknown values count, which the sign-off's two-state runs
# cannot show
.PHONY: netlist-bench
NETLIST_BENCH_WORK := $(BUILD)/netlist_bench
netlist-bench: $(READY_RESET_MODELS) $(READY_RESET_NETLIST)
	@mkdir -p $(NETLIST_BENCH_WORK)
	printf "%s\n" $(READY_RESET_MODELS) $(READY_RESET_NETLIST) tb/lumbini_sync_tb.sv > $(NETLIST_BENCH_WORK)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(NETLIST_BENCH_WORK)/runs.txt
	test -s $(NETLIST_BENCH_WORK)/runs.txt
	run=0; failed=0; while read -r plusargs; do run=$$((run + 1)); log=$(NETLIST_BENCH_WORK)/run_$$run.log; \
	  $(call SIM_RUN,$(NETLIST_BENCH_WORK)/files.f,lumbini_sync_tb,$$log,$$plusargs +period_ns=$(CORE_CLOCK_PERIOD)) || failed=1; \
	  verdict=$$(grep -x -e "BENCH PASS" -e "BENCH FAIL" $$log | tail -n 1); \
	  echo "netlist bench, $$plusargs: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || { grep "^ERROR" $$log | head -3; failed=1; }; \
	done < $(NETLIST_BENCH_WORK)/runs.txt; \
	echo "netlist bench: $$run runs"; exit $$failed

# AXI4-Lite readies during a core reset, in the simulator in four states: the testbench's ready_reset run on the
# RTL and on the routed netlist (zero delay). The simulator may print its own lines after the bench's verdict,
# so the verdict is the last BENCH line.
.PHONY: ready-reset
READY_RESET_WORK := $(BUILD)/ready_reset
READY_RESET_NETLIST ?= $(BUILD)/final/$(TOP).v
READY_RESET_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
  $(foreach sram,$(SRAMS),$(FOUR_STATE_WORK)/$(sram).v)
ready-reset: $(READY_RESET_MODELS) $(READY_RESET_NETLIST)
	@mkdir -p $(READY_RESET_WORK)
	printf "%s\n" $(READY_RESET_MODELS) $(addprefix $(FOUR_STATE_SOURCE)/,$(RTL)) tb/lumbini_sync_tb.sv > $(READY_RESET_WORK)/rtl.f
	printf "%s\n" $(READY_RESET_MODELS) $(READY_RESET_NETLIST) tb/lumbini_sync_tb.sv > $(READY_RESET_WORK)/netlist.f
	for view in rtl netlist; do \
	  $(call SIM_RUN,$(READY_RESET_WORK)/$$view.f,lumbini_sync_tb,$(READY_RESET_WORK)/$$view.log,+test=ready_reset +period_ns=$(CORE_CLOCK_PERIOD)) || exit 1; \
	  echo "ready reset, $$view: $$(grep -E '^(ERROR|ready reset)' $(READY_RESET_WORK)/$$view.log | tail -1)"; \
	  grep -x -e "BENCH PASS" -e "BENCH FAIL" $(READY_RESET_WORK)/$$view.log | tail -n 1 | grep -qx "BENCH PASS" || exit 1; \
	done

# The base's top at FFT_LEN = 128, which the testbench sets with LUMBINI_SYNC_N128, on a stream whose window
# energy exceeds 2^21 (tests/cases/n128): the full_scale case on the RTL in the simulator in four states, which
# must end in BENCH PASS. FOUR_STATE_SOURCE may name another copy of the RTL.
.PHONY: bench-n128
BENCH_N128_WORK := $(BUILD)/bench_n128
BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench-n128: BENCH_DEFINES := LUMBINI_SYNC_N128
bench-n128: $(READY_RESET_MODELS)
	@mkdir -p $(BENCH_N128_WORK)
	printf "%s\n" $(READY_RESET_MODELS) $(addprefix $(FOUR_STATE_SOURCE)/,$(BASE_RTL)) tb/lumbini_sync_tb.sv > $(BENCH_N128_WORK)/files.f
	$(call SIM_RUN,$(BENCH_N128_WORK)/files.f,lumbini_sync_tb,$(BENCH_N128_WORK)/run.log,+test=detect +case=full_scale +period_ns=$(CORE_CLOCK_PERIOD))
	grep -E "^(ERROR|case |[0-9]+ cycles)" $(BENCH_N128_WORK)/run.log | head -8
	grep -x -e "BENCH PASS" -e "BENCH FAIL" $(BENCH_N128_WORK)/run.log | tail -n 1 | grep -qx "BENCH PASS"

# The core reset's clears into axil_clk (flow/report_clear_paths.tcl holds the front end's core_running at 0 while
# it times them): the ready_reset run on the RTL with tb/reset_clear_check.sv bound into the front end, which
# checks at every fall of core_ready that core_running fell at an earlier step; then on a copy whose core reset
# has two warning stages, where it must stop.
.PHONY: reset-clear check-clear-paths
RESET_CLEAR_WORK := $(BUILD)/reset_clear
reset-clear: $(READY_RESET_MODELS)
	@mkdir -p $(RESET_CLEAR_WORK)
	printf "%s\n" $(READY_RESET_MODELS) $(RTL) tb/lumbini_sync_tb.sv tb/reset_clear_check.sv > $(RESET_CLEAR_WORK)/rtl.f
	$(call SIM_RUN,$(RESET_CLEAR_WORK)/rtl.f,lumbini_sync_tb,$(RESET_CLEAR_WORK)/rtl.log,+test=ready_reset +period_ns=$(CORE_CLOCK_PERIOD))
	grep -x -e "BENCH PASS" -e "BENCH FAIL" $(RESET_CLEAR_WORK)/rtl.log | tail -n 1 | grep -qx "BENCH PASS"
	grep "^reset clear: " $(RESET_CLEAR_WORK)/rtl.log
	grep -q "^reset clear: .*: [1-9][0-9]* falls of core_ready, core_running low from an earlier step at each$$" \
	  $(RESET_CLEAR_WORK)/rtl.log
	rm -rf $(RESET_CLEAR_WORK)/two_stages && mkdir -p $(RESET_CLEAR_WORK)/two_stages/rtl
	cp $(RTL) $(RESET_CLEAR_WORK)/two_stages/rtl/
	patch -p1 -s --no-backup-if-mismatch -d $(RESET_CLEAR_WORK)/two_stages -i $(CURDIR)/tb/mutants/core_reset_two_warning_stages.patch
	printf "%s\n" $(READY_RESET_MODELS) $(addprefix $(RESET_CLEAR_WORK)/two_stages/,$(RTL)) tb/lumbini_sync_tb.sv \
	  tb/reset_clear_check.sv > $(RESET_CLEAR_WORK)/two_stages.f
	timeout 900 $(SIM_TOOL) sim -f $(RESET_CLEAR_WORK)/two_stages.f --top lumbini_sync_tb $(SIM_OPTIONS) \
	  +test=ready_reset +period_ns=$(CORE_CLOCK_PERIOD) > $(RESET_CLEAR_WORK)/two_stages.log 2>&1; [ $$? -ne 0 ]
	grep -m 1 "reset clear: .*: core_ready fell at " $(RESET_CLEAR_WORK)/two_stages.log
	@echo "reset clear: core_running low before every clear of core_ready; the copy with two warning stages stops"

# Paths through the registers' clear and preset arcs at every corner and grade, on the sign-off command's
# extraction of the final layout (flow/report_clear_paths.tcl). Each reset synchronizer's last register clears
# its domain at one of its clock edges: the core reset clears core_ready, the acknowledge and the response that
# the AXI4-Lite front end reads in axil_clk, and the AXI4-Lite reset clears the request that the register file
# reads in clk and the front end's registers at the AXI4-Lite ports. For each register that drives a clear or
# preset pin the session reports the worst setup and hold slack of the paths that run from it through a cleared
# register's output to each capture clock and to each output port, every line starting with "clear paths", and
# writes no database. Into the other clock a path is judged at one cycle, within a clock over the reset's minimum
# length, the core reset's clears into axil_clk with core_running held at 0 (make reset-clear), and at an output
# port against the port's own budget in one cycle. The session fails on a negative slack, when no register
# drives a clear or preset pin, and when no such path reaches a register of the other clock or an output port.
# It then runs once with CLEAR_ARCS=0, which leaves the arcs off so that no path runs through a cleared output,
# once with SETUP_MARGIN=10 and once with HOLD_MARGIN=10, margins in ns taken off every setup slack and off the
# hold slack at the ports before they are judged; each must fail.
CLEAR_PATHS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLEAR_PATHS_RUN = env CORE_CLOCK_PERIOD=$(call grade_period,$(2)) DB=$(BUILD)/final/$(TOP).odb \
  LIBERTY=$(LIBERTY_DIR)/sky130_fd_sc_hd__$(1).lib VIEWS_DIR=$(VIEWS) SDC=constraints/lumbini_sync_func.sdc \
  SPEF=$(BUILD)/signoff/$(2)/parasitics/$(1).spef RUNNING_CELL='$(INSTANCE_PREFIX)u_axil.core_running' $(3) \
  $(PNR_RUN) flow/report_clear_paths.tcl
check-clear-paths: $(SRAM_VIEWS)
	@mkdir -p $(BUILD)/checks
	$(foreach grade,$(GRADES),test -n "$(call grade_period,$(grade))" &&) true
	for grade in $(GRADES); do for corner in $(CLEAR_PATHS_CORNERS); do \
	  log=$(BUILD)/checks/clear_paths_$${grade}_$$corner.log; \
	  $(MAKE) --no-print-directory -s clear-paths-session CLEAR_PATHS_GRADE=$$grade CLEAR_PATHS_CORNER=$$corner \
	    CLEAR_PATHS_LOG=$$log & \
	done; done; wait
	for grade in $(GRADES); do for corner in $(CLEAR_PATHS_CORNERS); do \
	  log=$(BUILD)/checks/clear_paths_$${grade}_$$corner.log; \
	  grep "^clear paths: " $$log | grep -v -E ", (setup|hold): -?[0-9.]+ ns$$" | sed "s/^/$$grade $$corner: /"; \
	  grep -qx "clear paths: every slack met" $$log || { tail -3 $$log; failed=1; }; \
	done; done; [ -z "$$failed" ]
	! $(call CLEAR_PATHS_RUN,ss_100C_1v60,$(firstword $(GRADES)),CLEAR_ARCS=0) > $(BUILD)/checks/clear_paths_arcs_off.log 2>&1
	grep -q "clear paths: no path runs through a cleared register to the other clock" $(BUILD)/checks/clear_paths_arcs_off.log
	! $(call CLEAR_PATHS_RUN,ss_100C_1v60,$(firstword $(GRADES)),SETUP_MARGIN=10) > $(BUILD)/checks/clear_paths_margin.log 2>&1
	grep -q "NEGATIVE" $(BUILD)/checks/clear_paths_margin.log
	grep -q "clear paths: negative slack" $(BUILD)/checks/clear_paths_margin.log
	! $(call CLEAR_PATHS_RUN,ff_n40C_1v95,$(firstword $(GRADES)),HOLD_MARGIN=10) > $(BUILD)/checks/clear_paths_hold_margin.log 2>&1
	grep -q "^clear paths: .* to s_axil_.*, hold: .*: NEGATIVE$$" $(BUILD)/checks/clear_paths_hold_margin.log
	grep -q "clear paths: negative slack" $(BUILD)/checks/clear_paths_hold_margin.log
	@echo "clear paths: fail with the arcs off, with a 10 ns setup margin and with a 10 ns hold margin at the ports"

# one session of make check-clear-paths, whose log holds its verdict
.PHONY: clear-paths-session
clear-paths-session:
	$(call CLEAR_PATHS_RUN,$(CLEAR_PATHS_CORNER),$(CLEAR_PATHS_GRADE),) > $(CLEAR_PATHS_LOG) 2>&1 || true

# Delay of the reset trees in test (flow/report_reset_trees.tcl): from each reset port to every clear and preset
# pin that it reaches with scan_mode at 1, the longest and shortest at each edge, on the sign-off command's
# extraction of the final layout at the slow corner. The integration notes derive the reset pattern's dead time
# from it. The session fails where a reset reaches no such pin.
.PHONY: report-reset-trees
RESET_TREES_OUT ?= $(BUILD)/checks
report-reset-trees: $(SRAM_VIEWS)
	@mkdir -p $(RESET_TREES_OUT)
	env DB=$(BUILD)/final/$(TOP).odb LIBERTY=$(LIBERTY_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib VIEWS_DIR=$(VIEWS) \
	  SDC=constraints/lumbini_sync_capture.sdc SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	  $(PNR_RUN) flow/report_reset_trees.tcl > $(RESET_TREES_OUT)/reset_trees_$(TOP).log 2>&1 || \
	  { tail -5 $(RESET_TREES_OUT)/reset_trees_$(TOP).log; exit 1; }
	grep "^reset trees: " $(RESET_TREES_OUT)/reset_trees_$(TOP).log

# Test mode figures for the documents (flow/report_test_timing.tcl), from a sign-off run's extraction and its
# constraints as read (timing/MODE/CORNER/effective.sdc): scan_en at the scan flops' and the clock gates' test
# enables at each edge, the paths between the two trees, the inputs and the whole block, in shift and capture at
# every corner. TEST_TIMING_SIGNOFF names the run's folder, a grade's whole run by default. The session fails
# where scan_en is free but misses a test enable that is not tied.
.PHONY: report-test-timing
TEST_TIMING_SIGNOFF ?= $(SIGNOFF_OUT)
TEST_TIMING_OUT ?= $(BUILD)/checks
report-test-timing: $(SRAM_VIEWS)
	@mkdir -p $(TEST_TIMING_OUT)
	for mode in shift capture; do for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  log=$(TEST_TIMING_OUT)/test_timing_$(TOP)_$${mode}_$$corner.log; \
	  env DB=$(BUILD)/final/$(TOP).odb LIBERTY=$(LIBERTY_DIR)/sky130_fd_sc_hd__$$corner.lib VIEWS_DIR=$(VIEWS) \
	    SPEF=$(TEST_TIMING_SIGNOFF)/parasitics/$$corner.spef SDC=$(TEST_TIMING_SIGNOFF)/timing/$$mode/$$corner/effective.sdc \
	    $(PNR_RUN) flow/report_test_timing.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  grep "^test timing: " $$log | sed "s/^test timing: /$$mode $$corner: /"; \
	done; done

# Mutants that a run of the bench must show at the ports (testbench notes, Mutants caught at the ports): the run
# on the RTL must end in BENCH PASS and the same run on a copy with the patch applied in BENCH FAIL with the
# error that names the change's effect. The wrap run reads a frame across the counter's wrap, where a copy whose
# ring_filled is never set takes the head start above the wrapped count for one before count 0 and cuts it.
.PHONY: bench-mutants
BENCH_MUTANTS_WORK := $(BUILD)/bench_mutants
BENCH_MUTANT_PATCH := tb/mutants/replay_ring_filled_never_set.patch
BENCH_MUTANT_RUN := +test=detect +case=wrap
BENCH_MUTANT_ERROR := ^ERROR.*cut at beat [0-9]*, but sample [0-9]* was not overwritten
bench-mutants: $(READY_RESET_MODELS)
	rm -rf $(BENCH_MUTANTS_WORK) && mkdir -p $(BENCH_MUTANTS_WORK)/mutant/rtl
	cp $(RTL) $(BENCH_MUTANTS_WORK)/mutant/rtl/
	patch -p1 -s --no-backup-if-mismatch -d $(BENCH_MUTANTS_WORK)/mutant -i $(CURDIR)/$(BENCH_MUTANT_PATCH)
	! cmp -s rtl/ls_replay.sv $(BENCH_MUTANTS_WORK)/mutant/rtl/ls_replay.sv
	printf "%s\n" $(READY_RESET_MODELS) $(RTL) tb/lumbini_sync_tb.sv > $(BENCH_MUTANTS_WORK)/design.f
	printf "%s\n" $(READY_RESET_MODELS) $(addprefix $(BENCH_MUTANTS_WORK)/mutant/,$(RTL)) tb/lumbini_sync_tb.sv \
	  > $(BENCH_MUTANTS_WORK)/mutant.f
	$(call SIM_RUN,$(BENCH_MUTANTS_WORK)/design.f,lumbini_sync_tb,$(BENCH_MUTANTS_WORK)/design.log,$(BENCH_MUTANT_RUN) +period_ns=$(CORE_CLOCK_PERIOD))
	grep -x -e "BENCH PASS" -e "BENCH FAIL" $(BENCH_MUTANTS_WORK)/design.log | tail -n 1 | grep -qx "BENCH PASS"
	$(call SIM_RUN_TO_FAIL,$(BENCH_MUTANTS_WORK)/mutant.f,lumbini_sync_tb,$(BENCH_MUTANTS_WORK)/mutant.log,$(BENCH_MUTANT_RUN) +period_ns=$(CORE_CLOCK_PERIOD))
	grep -x -e "BENCH PASS" -e "BENCH FAIL" $(BENCH_MUTANTS_WORK)/mutant.log | tail -n 1 | grep -qx "BENCH FAIL"
	grep -m 1 "$(BENCH_MUTANT_ERROR)" $(BENCH_MUTANTS_WORK)/mutant.log
	@echo "bench mutants: $(BENCH_MUTANT_RUN) passes on the RTL and fails on $(notdir $(BENCH_MUTANT_PATCH))"

# differential runs (testbench notes, Limits): every run of the bench on the RTL and on a copy whose down-chirp
# multiplier's out_valid has no reset, every output of the core traced and compared change for change, with
# that out_valid seen at 1 under the reset. Then twice on bad inputs, each of which must fail: the second copy
# unchanged (never reached), and a copy whose down-chirp fraction clamp gives 0 (outputs differ).
.PHONY: output-trace
OUTPUT_TRACE_WORK := $(BUILD)/output_trace
OUTPUT_TRACE = SIMULATOR="$(SIM_COMMAND)" python3 scripts/output_trace.py --design-json $(DESIGN_JSON) \
  --models $(READY_RESET_MODELS) --rtl $(RTL) --prefix "$(INSTANCE_PREFIX)" --excite u_specmul_down --jobs 4
output-trace: $(READY_RESET_MODELS)
	@mkdir -p $(OUTPUT_TRACE_WORK)
	$(OUTPUT_TRACE) --work $(OUTPUT_TRACE_WORK)/no_reset --patch tb/mutants/specmul_down_out_valid_no_reset.patch \
	  > $(OUTPUT_TRACE_WORK)/no_reset.log; status=$$?; cat $(OUTPUT_TRACE_WORK)/no_reset.log; exit $$status
	$(OUTPUT_TRACE) --work $(OUTPUT_TRACE_WORK)/unchanged --patch none > $(OUTPUT_TRACE_WORK)/unchanged.log; [ $$? -eq 1 ]
	grep -x "FAIL the change was never reached: .*" $(OUTPUT_TRACE_WORK)/unchanged.log
	$(OUTPUT_TRACE) --work $(OUTPUT_TRACE_WORK)/clamp --patch tb/mutants/peak_fraction_clamp.patch \
	  > $(OUTPUT_TRACE_WORK)/clamp.log; [ $$? -eq 1 ]
	grep "^FAIL run [0-9]*: outputs differ at " $(OUTPUT_TRACE_WORK)/clamp.log
	tail -n 1 $(OUTPUT_TRACE_WORK)/clamp.log

# Production test patterns from the hand-off (integration notes, production test), on the routed netlist.
# pattern-sim runs every pattern in two states in parallel ranges and a sample in four states from X, where the
# masked bits must be exactly the unknown ones. Then two bad inputs must fail: a copy of the pattern file with
# one expected unload bit flipped, at that bit, and a copy of the netlist with one claimed-detected stem fault
# of the fault list held, on its detecting pattern.
.PHONY: pattern-sim fault-inject
PATTERNS ?= $(BUILD)/handoff/patterns/$(TOP).patterns
FAULTS ?= $(BUILD)/handoff/patterns/$(TOP).faults.tsv
PATTERN_WORK ?= $(BUILD)/pattern_checks
PATTERN_SAMPLE ?= 8
PATTERN_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
PATTERN_LEFS := $(foreach sram,$(SRAMS),--lef $(KIT)/lef/$(sram).lef)
PATTERN_TOOLS = TWO_STATE_BUILD="$(TWO_STATE_BUILD)" TWO_STATE_RUN="$(TWO_STATE_RUN)" SIMULATOR="$(SIM_COMMAND)"
PATTERN_SIM = $(PATTERN_TOOLS) python3 scripts/pattern_sim.py sim --netlist $(PATTERN_NETLIST) --design $(TOP) \
  --liberty $(PATTERN_LIBERTY) $(PATTERN_LEFS) --models $(READY_RESET_MODELS) --jobs $(NUM_CORES)
pattern-sim: $(READY_RESET_MODELS)
	@mkdir -p $(PATTERN_WORK)
	$(PATTERN_SIM) --patterns $(PATTERNS) --work $(PATTERN_WORK)/sim --sample $(PATTERN_SAMPLE) > $(PATTERN_WORK)/sim.log; \
	  echo $$? > $(PATTERN_WORK)/sim.status; cat $(PATTERN_WORK)/sim.log
	python3 scripts/pattern_sim.py flip --patterns $(PATTERNS) --out $(PATTERN_WORK)/flipped.patterns > $(PATTERN_WORK)/flipped.txt
	pattern=$$(cut -d' ' -f1 $(PATTERN_WORK)/flipped.txt); \
	  $(PATTERN_SIM) --patterns $(PATTERN_WORK)/flipped.patterns --work $(PATTERN_WORK)/flipped --sample 0 \
	  --first $$pattern --last $$pattern > $(PATTERN_WORK)/flipped.log; [ $$? -eq 1 ]
	grep -xF "$$(cut -d' ' -f2- $(PATTERN_WORK)/flipped.txt)" $(PATTERN_WORK)/flipped.log
	grep "^FAIL two-state: " $(PATTERN_WORK)/flipped.log
	python3 scripts/fault_inject.py hardwire --patterns $(PATTERNS) --faults $(FAULTS) --netlist $(PATTERN_NETLIST) \
	  --liberty $(PATTERN_LIBERTY) $(PATTERN_LEFS) --out $(PATTERN_WORK)/faulty.v > $(PATTERN_WORK)/faulty.txt
	pattern=$$(cut -d' ' -f1 $(PATTERN_WORK)/faulty.txt); \
	  $(PATTERN_SIM) --netlist $(PATTERN_WORK)/faulty.v --header-netlist $(PATTERN_NETLIST) --patterns $(PATTERNS) \
	  --work $(PATTERN_WORK)/faulty --sample 0 --first $$pattern --last $$pattern > $(PATTERN_WORK)/faulty.log; [ $$? -eq 1 ]
	grep -m 1 "^MISMATCH pattern " $(PATTERN_WORK)/faulty.log
	grep "^FAIL two-state: " $(PATTERN_WORK)/faulty.log
	@echo "pattern simulation: fails at a flipped unload bit and on a netlist with $$(cut -d' ' -f2- $(PATTERN_WORK)/faulty.txt)"
	exit $$(cat $(PATTERN_WORK)/sim.status)

# About FAULT_SAMPLE claimed-detected faults of the fault list (DS and DI), drawn over every kind of pin and
# search, each injected into one copy of the netlist behind a run-time select and run on its own detecting
# pattern, which must fail at an unmasked bit. Then one unused fault run as if detected must fail the check.
FAULT_SAMPLE ?= 100
FAULT_INJECT = $(PATTERN_TOOLS) python3 scripts/fault_inject.py run --patterns $(PATTERNS) --faults $(FAULTS) \
  --netlist $(PATTERN_NETLIST) --liberty $(PATTERN_LIBERTY) $(PATTERN_LEFS) --models $(READY_RESET_MODELS) \
  --jobs $(NUM_CORES)
fault-inject: $(READY_RESET_MODELS)
	@mkdir -p $(PATTERN_WORK)
	$(FAULT_INJECT) --work $(PATTERN_WORK)/faults --count $(FAULT_SAMPLE) > $(PATTERN_WORK)/faults.log; \
	  echo $$? > $(PATTERN_WORK)/faults.status; cat $(PATTERN_WORK)/faults.log
	$(FAULT_INJECT) --work $(PATTERN_WORK)/faults_unused --bad-class UU > $(PATTERN_WORK)/faults_unused.log; [ $$? -eq 1 ]
	grep "^NOT CAUGHT fault .* \[bad input\] " $(PATTERN_WORK)/faults_unused.log
	grep "^FAIL fault injection: " $(PATTERN_WORK)/faults_unused.log
	exit $$(cat $(PATTERN_WORK)/faults.status)

# The untestable verdicts of the fault list proved again: up to PROOF_SAMPLE faults of each untestable cause (AU
# by cause, RE, BL, TI, UU), drawn with a fixed seed, each as a miter of the good and faulty capture logic on two
# rails under the test conditions, with the reset pulse of each reset port after it, or free of them for the
# structural classes, solved by the SMT solver; UNSAT confirms, SAT disagrees and an undecided proof fails. Each
# disagreement that the test conditions detect becomes a pattern of its own, which the fault injection runs in the
# simulator for the record. Then a detected stem fault proved as if untestable must disagree.
.PHONY: untestable-proof
PROOF_SAMPLE ?= 20
PROOF_SOLVER ?= z3
UNTESTABLE_PROOF = python3 scripts/untestable_proof.py --faults $(FAULTS) --netlist $(PATTERN_NETLIST) \
  --liberty $(PATTERN_LIBERTY) $(PATTERN_LEFS) --solver $(PROOF_SOLVER) --jobs $(NUM_CORES)
untestable-proof: $(READY_RESET_MODELS)
	@mkdir -p $(PATTERN_WORK)
	rm -rf $(PATTERN_WORK)/witness
	$(UNTESTABLE_PROOF) --work $(PATTERN_WORK)/proof --per-cause $(PROOF_SAMPLE) --witness $(PATTERN_WORK)/witness \
	  --design $(TOP) > $(PATTERN_WORK)/proof.log; echo $$? > $(PATTERN_WORK)/proof.status; cat $(PATTERN_WORK)/proof.log; \
	if [ -f $(PATTERN_WORK)/witness/$(TOP).patterns ]; then \
	  $(PATTERN_TOOLS) python3 scripts/fault_inject.py run --patterns $(PATTERN_WORK)/witness/$(TOP).patterns \
	    --faults $(PATTERN_WORK)/witness/$(TOP).faults.tsv --netlist $(PATTERN_NETLIST) --liberty $(PATTERN_LIBERTY) \
	    $(PATTERN_LEFS) --models $(READY_RESET_MODELS) --jobs $(NUM_CORES) --count 100000 \
	    --work $(PATTERN_WORK)/witness/run > $(PATTERN_WORK)/witness.log; \
	  grep -E "^(CAUGHT|NOT CAUGHT|PASS|FAIL) " $(PATTERN_WORK)/witness.log | sed "s/^/witness in the simulator: /"; \
	fi
	$(UNTESTABLE_PROOF) --work $(PATTERN_WORK)/proof_detected --bad-detected > $(PATTERN_WORK)/proof_detected.log; [ $$? -eq 1 ]
	grep "^DISAGREE fault .* AU detected_as_bad_input: capture: sat, " $(PATTERN_WORK)/proof_detected.log
	grep "^FAIL untestable proof: " $(PATTERN_WORK)/proof_detected.log
	exit $$(cat $(PATTERN_WORK)/proof.status)
