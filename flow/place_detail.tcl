source flow/settings.tcl
load_stage 7_stitch
source flow/rules.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use
read_sdc constraints/func.sdc

# scan_en is left free in the flow, so that its tree is buffered and the
# shift paths get repaired with the functional ones.
unset_case_analysis [get_ports scan_en]

# With scan_en free, the chains' lockup latches join fab_clk to the core
# clocks. Those paths shift only in shift mode, at 10 ns, and the fabric
# clock is asynchronous in functional mode, so the flow does not time them.
set_clock_groups -asynchronous -group {clk ctl_clk} -group fab_clk

# ELECTRICAL REPAIR
# Slew, capacitance, fanout and long wires, on placement estimates.
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Setup only, on placement estimates; hold waits for the clock trees.
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $stage_dir/8_place_detail.odb
