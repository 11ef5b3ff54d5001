export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export BUILD_DIR ?= $(PROJECT_DIR)/build
export VIEWS_DIR = $(BUILD_DIR)/views

export DESIGN_NAME ?= lumbini_sync
export PLATFORM = sky130hd

# netlist from synthesis, constraints and SRAM views
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/synth/$(DESIGN_NAME).v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/lumbini_sync_func.sdc
export LAYOUT_SCAN_FREE = 1
export APPLY_CLOCK_TRUNK_RULE = 1
export ADDITIONAL_LEFS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export SRAM_LIBS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                   $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# Wire resistance and capacitance of the estimates, per layer and for clock and signal nets before routing,
# fitted to the sign-off extraction of a routed layout (scripts/correlate_rc.py writes the file).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# corners
export CORNERS = slow fast
export CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# floorplan
# outline, channels and clock tree of the design
include $(FLOW_DIR)/$(DESIGN_NAME).mk
export MACRO_EDGE_GAP = 20
export MACRO_ROW_HALO_X = 4.6
export MACRO_ROW_HALO_Y = 2.72
export MACRO_PLACE_HALO = 4.6 2.72
# The address inverters take the strongest clock inverter and are kept before the floorplan's first repair,
# which would otherwise resize them. Two inverters are put in ahead of each at placement, from the register:
# clkinv_8, then clkinv_16, whose edge into the last inverter's 38 fF is about 0.05 ns at ss.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/address_inverters_keep.tcl
export ADDRESS_INVERTER_CELL = sky130_fd_sc_hd__clkinv_16
export ADDRESS_DRIVER_CELLS = sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# scan
export SCAN_CHAINS = 16
# A chain never ends on a synchronizer's first stage. The pattern is anchored on the instance u_sync, so that
# no prefix that a wrapper puts before the names can match it.
export SCAN_NO_TAIL_PATTERN = (^|[.])u_sync[.]
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/fixed_cells.tcl
# spare clusters: every free point of the core lies within this distance (um, Manhattan) of a cluster's
# centre, which leaves 30 um of the specification's 200 um for the cluster's own spread
export SPARE_PLAN_RADIUS = 170
export SPARE_PLAN_STEP = 10
export SPARE_MACRO_HALO = $(MACRO_PLACE_HALO)
# the address inverters stand just outside the macros' halo
export ADDRESS_INVERTER_HALO = $(MACRO_PLACE_HALO)

# placement
export PLACE_DENSITY = 0.55
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export MAX_CLK_ROUTING_LAYER = met4

# clock tree and repair
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# own clock trees: cell, fanout and load (pF) of a leaf driver, of the drivers above it and of a clock gate
export CLOCK_TREE_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_LEAF_FANOUT = 24
export CLOCK_LEAF_LOAD = 0.10
export CLOCK_FANOUT = 12
export CLOCK_GATE_LOAD = 0.04
export CLOCK_GATE_LEVELS = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export LAYOUT_SDC = $(SDC_FILE)
export CLOCK_LATENCY_STEP = 0.1
export CLOCK_DELAY_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_2
export HOLD_SLACK_MARGIN = 0.15
# Setup and slew keep a margin for what the sign-off extraction adds to the router's estimates: r14 met setup
# in the flow and missed it by 0.27 ns at sign-off, and three data pins reached 0.83 ns against 0.75 ns.
export SETUP_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 20
# The last slew repair, on the global routes, keeps 30%: in r31 the extracted slew reached 1.31 times their
# estimate on pins above 0.5 ns, so a pin left at 0.525 ns ends near 0.69 ns at sign-off.
export ROUTE_SLEW_MARGIN = 30
export MAX_WIRE_LENGTH = 500

# global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export ROUTING_ADJUSTMENT_MET1 = 0.2
export ROUTING_ADJUSTMENT_MET2 = 0.2
export ROUTING_ADJUSTMENT_MET3 = 0.0
export ROUTING_ADJUSTMENT_MET4 = 0.1
# antenna repair with a margin in place of the stock one
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export PORT_HOLD_CELL = sky130_fd_sc_hd__dlygate4sd3_1
export OR_SEED = 7
# slew repair on the extraction of the detailed routes, whose estimate read 0.90 ns where sign-off read
# 0.85 ns in r36, and 1.78 ns against 2.04 ns in r32
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl
export ROUTED_SLEW_MARGIN = 15
export ROUTED_RCX_RULES = $(RCX_RULES)

# fill cells go in after detailed routing; metal density fill is left out
export USE_FILL = 0
