export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export BUILD_DIR ?= $(PROJECT_DIR)/build
export VIEWS_DIR = $(BUILD_DIR)/views

export DESIGN_NAME = lumbini_sync
export PLATFORM = sky130hd

# netlist from synthesis, constraints and SRAM views
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/synth/lumbini_sync.v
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
# The core holds the cells and taps at 45% of the area that the macros leave, measured right after the scan
# swap (532,304 um2 with the frozen RTL), at 1.5:1 on the site grid. The die adds 15.18 um at the sides,
# 8.16 um at the bottom and 13.53 um at the top, so that the outline is 1.5:1 as well.
export DIE_AREA = 0 0 2370.38 1580.25
export CORE_AREA = 15.18 8.16 2355.20 1566.72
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
export SCAN_NO_TAIL_PATTERN = sync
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
export CLOCK_LOAD = 0.18
# the lightest load above the leaves that the planner tries: it takes the lightest that keeps the fewest levels
export CLOCK_LOAD_MIN = 0.14
export CLOCK_GATE_LOAD = 0.04
# The root at the pin drives the top level of the tree itself, up to this load, in place of one more level of
# drivers. With release 1.5's gates the tree needs one more level than release 1.4's at the same loads; a
# root driving six top drivers (0.30 pF) takes about 0.1 ns more than one driving a single one, and saves a
# 0.45 ns level (runs r53 and r55).
export CLOCK_ROOT_LOAD = 0.30
export CLOCK_GATE_LEVELS = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export LAYOUT_SDC = $(SDC_FILE)
# Mean insertion delay of clk at the slow corner, and the least shortfall that a delay stage is added for.
# The flow's estimate reads release 1.5's tree 0.11 ns short of the sign-off extraction on average (r14's
# 0.055 ns), and the latest SRAM clock pin (the reference table's) comes 0.14 ns after the registers' mean at
# its late arrival. Holding the SRAM pins within 0.1 ns of release 1.4's 2.942 ns keeps the mean below about
# 2.9 ns at sign-off, so the flow aims at 2.75 ns and pads only a tree that falls short of it (r55: no stage, 2.78 ns
# at sign-off, within the specification's 3.0 ns ± 0.25 ns).
export CLOCK_LATENCY_TARGET = 2.75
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
