# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The kit has a typical view only for the macros, which every corner takes
# with 10% either way.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# PORT BUDGETS
# Counted from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# Core clock: command stream
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 450 [get_ports {cmd_valid cmd_last cmd_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {cmd_valid cmd_last cmd_data*}]
set_output_delay {*}$core_clock -max 450 [get_ports cmd_ready]
set_output_delay {*}$core_clock -min 0 [get_ports cmd_ready]

# Core clock: pressure stream
set_input_delay {*}$core_clock -max 600 [get_ports prs_ready]
set_input_delay {*}$core_clock -min 0 [get_ports prs_ready]
set_output_delay {*}$core_clock -max 600 [get_ports {prs_valid prs_first prs_last prs_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {prs_valid prs_first prs_last prs_data*}]

# Control clock: AXI4-Lite
set control_clock [at_mean_arrival ctl_clk]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$control_clock -max 1100 $axi_inputs
set_input_delay {*}$control_clock -min 0 $axi_inputs
set_output_delay {*}$control_clock -max 1100 $axi_outputs
set_output_delay {*}$control_clock -min 0 $axi_outputs

# Fabric clock: pass-through
set fabric_clock [at_mean_arrival fab_clk]
set_input_delay {*}$fabric_clock -max 500 [get_ports fab_in*]
set_input_delay {*}$fabric_clock -min 0 [get_ports fab_in*]
set_output_delay {*}$fabric_clock -max 450 [get_ports fab_out*]
set_output_delay {*}$fabric_clock -min 0 [get_ports fab_out*]

# RESETS
# Both resets are asynchronous and reach only the first stages of their
# reset synchronizers, so each gets a bound of 1 ns to them and no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n] -to [get_cells {u_core_reset_sync.stage* u_core_reset_in_ctl.stage*}]
# No hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_n]
# Control reset bounded like the core reset
set_max_delay -ignore_clock_latency 1000 -from [get_ports ctl_rst_n] -to [get_cells {u_ctl_reset_sync.stage* u_ctl_reset_in_core.stage*}]
# No hold check on the asynchronous control reset
set_false_path -hold -from [get_ports ctl_rst_n]
