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

# The fabric clock is asynchronous. Only the scan chains join it to the
# others, through lockup latches, and they shift in shift mode alone.
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]
set_clock_groups -asynchronous -group {clk ctl_clk} -group fab_clk

# MODE
# Functional mode: the scan enable, also the clock gates' test enable, is low.
set_case_analysis 0 [get_ports scan_en]

# SCAN PORTS
# The chains are read only in shift mode. Here scan_in reaches no flop, since
# scan_en selects the functional input, and the last flop of each chain still
# drives scan_out, which nothing outside samples in functional mode.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

source constraints/interfaces.sdc
