# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33.4 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The control clock is the core clock divided by two outside the tile, with
# its rising edges on every second core edge: same origin, timed as one
# synchronous system with the core clock.
create_clock -name ctl_clk -period 2222 [get_ports ctl_clk]
set_clock_uncertainty -setup 66.7 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# The fabric clock is asynchronous, and no path joins it to the others.
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# MODE
# Functional mode: the scan enable, also the clock gates' test enable, is low.
set_case_analysis 0 [get_ports scan_en]

source constraints/interfaces.sdc
