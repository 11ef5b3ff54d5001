# derivative, N = 64

# closed and signed off at 75 MHz only, and laid out with release 1.6's functional budget on the scan ports
export CORE_CLOCK_PERIOD = 13.333
export LAYOUT_SCAN_PORT_DELAY = 10.0

# floorplan
# The core holds the cells and taps at 45% of the area that the macros leave, measured right after the scan
# swap (656,260 um2 of cells in run r63, and taps at 0.0061 of the core), at 1.5:1 on the site and row grids
# (5,311 sites by 599 rows). The die adds 15.18 um at the sides, 8.16 um at the bottom and 11.51 um at the
# top, so that the outline is 1.5:1 as well.
export DIE_AREA = 0 0 2473.42 1648.95
export CORE_AREA = 15.18 8.16 2458.24 1637.44
# West and south channel widths (um); the east and north ones take the rest of the core. The west channel
# holds the input stage and the forward transform, which grow most with N, and the north and south
# channels the two inverse transforms, which grow alike.
export WEST_CHANNEL = 260
export SOUTH_CHANNEL = 167

# clock tree: load (pF) above the leaves and at the root
export CLOCK_LOAD = 0.22
export CLOCK_LOAD_MIN = 0.18
export CLOCK_ROOT_LOAD = 0.33
export CLOCK_LATENCY_TARGET = 2.75

# repair
# In run r95 the timing repair of global placement took out axil_rst_n's input buffer, and the sign-off's
# port buffer check failed, so the reset pins keep a buffer through every later stage.
export KEEP_PORT_BUFFERS = rst_n axil_rst_n
# Output hold at the ports is judged at global route with this margin. At the flow's 0.15 ns, r98's
# est_timing[0] took no delay cell and missed hold at ff by 0.042 ns at sign-off.
export PORT_HOLD_MARGIN = 0.25
