# base, N = 32

# The layout closes at the 90 MHz grade and is signed off at both grades (specification, Speed grades).
export CORE_CLOCK_PERIOD = 11.111

# floorplan
# The core holds the cells and taps at 45% of the area that the macros leave, measured right after the scan
# swap (532,304 um2 with the frozen RTL), at 1.5:1 on the site grid. The die adds 15.18 um at the sides,
# 8.16 um at the bottom and 13.53 um at the top, so that the outline is 1.5:1 as well.
export DIE_AREA = 0 0 2370.38 1580.25
export CORE_AREA = 15.18 8.16 2355.20 1566.72

# clock tree: load (pF) above the leaves and at the root
# The 90 MHz placements spread the sinks a little further than r57's. At release 1.5's 0.18 pF the planner gave
# seven levels on run r78's sinks, whose latest register came at 3.397 ns. A root of 0.33 pF kept six, but it
# then drove six top drivers, one of them 1,300 um down the trunk, whose input reached 0.528 ns of slew (r79).
# Up to 0.20 pF above the leaves keeps six levels on the sinks of r76 to r79 with the root driving two top
# drivers, and on r57's sinks the lightest that keeps six is still 0.18 pF.
export CLOCK_LOAD = 0.20
# the lightest load above the leaves that the planner tries: it takes the lightest that keeps the fewest levels
export CLOCK_LOAD_MIN = 0.14
# The root at the pin drives the top level of the tree itself, up to this load, in place of one more level of
# drivers. With release 1.5's gates the tree needs one more level than release 1.4's at the same loads; a
# root driving six top drivers (0.30 pF) takes about 0.1 ns more than one driving a single one, and saves a
# 0.45 ns level (runs r53 and r55).
export CLOCK_ROOT_LOAD = 0.30

# Mean insertion delay of clk at the slow corner, and the least shortfall that a delay stage is added for.
# The flow's estimate reads the tree 0.08 to 0.11 ns short of the sign-off extraction (r55, r95), and a stage
# is added only where a whole one fits below the target. A short stage at the pin adds 0.21 to 0.23 ns at ss
# (clkbuf_2 to clkbuf_16 on r95's tree), so at 2.75 ns r95's tree, estimated at 2.642 ns, took none and came to
# 2.721 ns at sign-off, below the specification's 3.0 ns ± 0.25 ns. At 2.90 ns such a tree takes one stage,
# which puts the sign-off mean near 2.94 ns and the latest register (3.148 ns in r95) near 3.37 ns, below the
# 3.5 ns cap. The stage sits ahead of the whole tree, so it moves every register and SRAM clock pin alike.
export CLOCK_LATENCY_TARGET = 2.90
