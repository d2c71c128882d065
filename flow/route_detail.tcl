source flow/settings.tcl
load_stage 10_route_global
source flow/rules.tcl

# ROUTE
# The router follows the global guides, which keep the clock trunks on M5
# to M7, and the track grid, which leaves out the reserved tracks.
# The marker file is written after every pass, so that the hot spots of a
# run that is stopped can still be read. The passes are bounded: a first
# full pass of the tile takes over an hour, and what is left after the last
# pass stays in the report as violations.
set drc_report $stage_dir/11_route_drc.rpt
set_routing_layers -signal M2-M7 -clock $clock_trunk_layers

# TRUNK GUIDES
# The trunk nets' guides below M5 leave the gcells of their pins for the
# trunk layers (trunk_guides.tcl). Routed alone on lanes-5's database, with
# no signal, the trunk nets left 2,014.52 um below M5 beyond pin access on
# the guides of a global route of their own, and 548.29 um on the stage's
# guides moved this way (trials in runs/lanes-5.rst), and 227.2 um once the
# trunk-layer boxes were widened as well (trial in runs/lanes-6.rst).
source flow/trunk_guides.tcl
set block [ord::get_db_block]
lassign [clock_network_nets $block] trunk_nets leaf_nets
lassign [lift_trunk_guides $block $trunk_nets $clock_trunk_layers] lifted_nets lifted_boxes
puts "trunk guides: $lifted_boxes gcell boxes of $lifted_nets of [llength $trunk_nets] trunk nets moved to the trunk layers"
puts "trunk guides: [widen_trunk_guides $block $trunk_nets $clock_trunk_layers] boxes on the trunk layers widened by a gcell"
# The router counts its passes from 0, so the last one is one less than
# their number.
set last_pass [expr {$droute_passes - 1}]
detailed_route -output_drc $drc_report -drc_report_iter_step 1 \
    -droute_end_iter $last_pass -verbose 1

# ANTENNAS
# Nothing is expected with the kit's rules; a repair costs another route.
# While the bounded passes leave violations, that route would run all the
# passes again, so the antenna count is reported and the repair is left to
# a route that ends clean.
set markers [regexp -all -line {^violation type} [read [open $drc_report]]]
if {[check_antennas] && $markers == 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $drc_report -droute_end_iter $last_pass -verbose 1
    check_antennas
}

# CHECKS
# The router leaves every wire ROUTED. FIXED wires would be taken as
# untouchable by any later ECO route, so none may be left.
set fixed 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[$net getWireType] eq "FIXED"} {
        incr fixed
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set markers [regexp -all -line {^violation type} [read [open $drc_report]]]
puts "route: $markers violations, $unrouted unrouted nets, $fixed nets with FIXED wires"
if {$fixed || $unrouted} {
    error "$unrouted unrouted nets and $fixed nets with FIXED wires"
}

write_db $stage_dir/11_route_detail.odb
