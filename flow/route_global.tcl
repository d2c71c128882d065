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
source flow/hold_pins.tcl

# LAYERS
# Signals on M2 to M7 (pin access reaches M1), the clock trunks on M5 to M7.
# The router holds only clock nets without a register clock pin to the clock
# layers, which are the trunk nets of the rule. The reserved M6 and M7 tracks
# are already out of the track grid.
set_routing_layers -signal M2-M7 -clock $clock_trunk_layers

# CLOCK SPACING
# The tree builder's double spacing on 848 of its nets, leaf nets in the lane
# register files among them, kept global route from removing the overflow
# there after 20 minutes. Double spacing on the 2,370 trunk nets alone, which
# include the register files' gated word clocks, was dropped by the router on
# congested nets and still left overflow in the ninth extra pass (run
# lanes-1), where the default rule routed clean at once (run field-2). The
# clock nets take the default rule.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# LAYER ADJUSTMENT
# Without an adjustment the router counts every track as free: its resource
# table showed no reduction on any layer, not even for the macros or the M2
# rails, and the detailed router's first pass on those guides ended with
# 226,601 violations, mostly on M2 to M4 (run release-2). The kit's own
# value, 0.25, stands on M2 to M5. On the detailed placement of the
# spread fences, with the clock nets left out, it left 29 overflows after 10
# extra passes, all in the column of the east inner macro, where the read
# buses of the east banks cross on M6. Taking 0.35 on M2 for its followpin
# rails moved demand to M4 and M6 and left 129, and a placement density of
# 0.50 left 164 with 10% more wire, so neither is used. With 0.25 on M6 and
# M7 as well, 10 of the 17 overflows that were left lay on M6 (run
# release-3), whose reserved tracks are already out of the grid, so M6 and
# M7 take no adjustment. The bank columns route without overflow (run
# field-2), so overflow that the bounded extra passes leave stops the stage.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
global_route -congestion_report_file $stage_dir/10_congestion.rpt \
    -congestion_iterations $congestion_passes -verbose
estimate_parasitics -global_routing

# CLOCK ON ROUTED WIRES
# Spread, latency and clock pin slew as routed, before any repair moves a cell
report_clock_tree "global route"

# REPAIR ON ROUTED WIRES
# Each repair moves cells, and only the nets that they touch are routed again.
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/10_congestion_design.rpt \
    -congestion_iterations $congestion_passes
estimate_parasitics -global_routing

# Setup repair is bounded and has a margin, and hold repair, when it runs,
# has the kit's hold cells, as after the tree, and a bound of its own (see
# settings.tcl).
repair_timing -setup -setup_margin $route_setup_margin_ps -max_iterations 300 -verbose
if {$route_hold_buffer_percent > 0} {
    unset_dont_use [get_lib_cells HB*]
    repair_timing -hold -hold_margin 5 -max_buffer_percent $route_hold_buffer_percent -verbose
    set_dont_use [get_lib_cells HB*]
}

# HOLD PINS THAT REPAIR LEAVES
# Scan inputs that still miss hold get a delay cell each (hold_pins.tcl);
# other endpoints are left to the report and the ECO stage.
delay_scan_inputs hold_pin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/10_congestion_timing.rpt \
    -congestion_iterations $congestion_passes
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
