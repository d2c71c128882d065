# CLOCKS
# Scan shift at 100 MHz, every clock from the tester in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk ctl_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ctl_clk fab_clk}]

# MODE
# Shift mode: scan_en high, every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the core reset inactive while shifting
set_case_analysis 1 [get_ports rst_n]
# The tester holds the control reset inactive too
set_case_analysis 1 [get_ports ctl_rst_n]

source constraints/interfaces.sdc

# SCAN PORTS
set scan_clock [at_mean_arrival clk]
set_input_delay {*}$scan_clock -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]
