# derivative, N = 64

# floorplan
# First outline, from the plan's estimate of the cells and taps after the scan swap (about 676,000 um2), at
# 45% and 1.5:1 on the site and row grids; the outline is derived again from the derivative's own netlist.
export DIE_AREA = 0 0 2470.66 1647.11
export CORE_AREA = 15.18 8.16 2455.48 1634.72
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
