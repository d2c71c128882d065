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

# The fabric clock is asynchronous to both others. No functional path joins
# them, and the scan paths into the fabric stages are bounded below.
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# MODE
# Functional mode: the scan enable, also the clock gates' test enable, is low.
set_case_analysis 0 [get_ports scan_en]

source constraints/interfaces.sdc

# SCAN CHAINS
# The chains are stitched after global placement, with a buffer at each
# scan_in, and only from then on do the paths below exist. Earlier stages
# get none of these exceptions, since an exception that matches no path is
# an error there.
if {[llength [get_cells -quiet scan_in*_buffer]] > 0} {
    # Where a chain passes from clk into fab_clk, its lockup latch on the
    # falling clk edge drives a fabric flop's scan input, and func mode
    # times that path too. fab_clk is asynchronous, so the path gets a
    # bound of one fabric period in place of a clk to fab_clk setup check.
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks fab_clk]
    # No hold check between the asynchronous clocks
    set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]

    # While scan_en is low, scan_in is held and scan_out is not read. Func
    # mode bounds them like the resets, and shift mode times them to their
    # budgets. The scan inputs keep shift mode's hold budget here too, so
    # that the flow's hold repair meets it: without one, scan_in[5] missed
    # shift-mode hold by 44.2 ps at SS (run lanes-3).
    set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_in*]
    set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_in*]
    set_max_delay -ignore_clock_latency 1000 -to [get_ports scan_out*]
    # No hold check on the unused scan outputs
    set_false_path -hold -to [get_ports scan_out*]
}
