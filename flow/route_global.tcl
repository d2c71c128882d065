source flow/settings.tcl
source flow/corners.tcl
load_stage_corners 9_cts {SS FF}
source flow/rules.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
# The chains join fab_clk to the core clocks only while they shift.
set_clock_groups -asynchronous -group {clk ctl_clk} -group fab_clk

# LAYERS
# Signals on M2 to M7 (pin access reaches M1), the clock trunks on M5 to M7.
# The router holds only clock nets without a register clock pin to the clock
# layers, which are the trunk nets of the rule. The reserved M6 and M7 tracks
# are already out of the track grid.
set_routing_layers -signal M2-M7 -clock $clock_trunk_layers

# CLOCK SPACING
# The tree builder gives 848 of its nets double spacing. With that spacing,
# global route had not removed the overflow in the lane register files after
# 20 minutes, and without it routed clean in under six, so the clock nets
# take the default rule.
set block [ord::get_db_block]
set spaced_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr spaced_nets
    }
}
puts "default rule restored on $spaced_nets clock nets"

# No layer adjustment: the stock 0.25 on M2 to M7 left overflow after 33 of
# the router's 50 extra iterations (35 minutes), where the placement with no
# adjustment had routed clean after 14.

# ROUTE
global_route -congestion_report_file $stage_dir/10_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
# Each repair moves cells, and only the nets that they touch are routed again.
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/10_congestion_design.rpt
estimate_parasitics -global_routing

# Setup repair is bounded, and hold repair has the kit's hold cells, as after
# the tree.
repair_timing -setup -max_iterations 300 -verbose
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5 -verbose
set_dont_use [get_lib_cells HB*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/10_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

# ANTENNAS
# The kit's LEF carries no antenna rules, so this finds nothing unless the
# rules change.
set antenna_nets [check_antennas]
if {$antenna_nets} {
    repair_antennas -jumper_only
    check_antennas
}

# FILL
# Filler and decap cells go in before detailed routing, so that the router
# sees them and every row is filled.
# Each threshold flavour has its own implant layer, so every gap is filled
# with cells of its neighbours' flavour.
set fillers {}
foreach vt $vt_flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_[dict get $vt_tags $vt]
    }
}
filler_placement $fillers
check_placement -verbose

# REPORTS
source flow/stage_report.tcl

write_db $stage_dir/10_route_global.odb
