# ROUTE OF AN ECO ROUND
# One attempt (ECO_ATTEMPT) at routing the nets that the round's repair
# changed, in a session of its own. On a routed tile the router can stop
# with DRT-1231 at a pin of an unchanged net beside the new cells when it
# rips that net up (register-file flops' scan pins, runs eco-1 and lanes-4).
# The nets of the pins that earlier attempts named lose their wires as
# well. Attempts ran in one session before, and after two such stops the
# third counted 4,886 violations from its eleventh pass to its last, where
# a new session read 667 on the written database, as many as on the routed
# database before the ECO (run lanes-4).
set eco_stage $::env(ECO_STAGE)
set attempt $::env(ECO_ATTEMPT)
set eco_input ${eco_stage}_placed
source flow/eco_session.tcl

set nets_file [open $stage_dir/${eco_stage}_nets.txt]
set rerouted [split [string trim [read $nets_file]] \n]
close $nets_file

for {set earlier 1} {$earlier < $attempt} {incr earlier} {
    set log [open $stage_dir/${eco_stage}_route_$earlier.log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {![llength $pins]} {
        error "eco route attempt $earlier stopped without a pin to route again"
    }
    foreach {line pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
        puts "eco route attempt $attempt: $pin without access point in attempt $earlier, [$net getName] routed again"
    }
}

# With no net to route again the wires stand as they are.
if {![llength $rerouted]} {
    puts "eco route: no net changed, not run"
} else {
    # The clock nets that the round does not route again keep their wires:
    # the router's later passes rip up any net in a window with violations,
    # and in run lanes-5 the second round's route took a register-file leaf
    # net that was not to be routed from 68 um to 154 um. Their wires are
    # marked fixed for the route, and marked routed again after it.
    set rerouted_names {}
    foreach name $rerouted {
        dict set rerouted_names $name 1
    }
    set fixed_clock_nets {}
    foreach net [concat {*}[clock_network_nets $block]] {
        if {![dict exists $rerouted_names [$net getName]] && [$net getWire] ne "NULL"} {
            $net setWireType FIXED
            lappend fixed_clock_nets $net
        }
    }
    puts "eco route: [llength $fixed_clock_nets] clock nets keep their wires"
    # The trunk nets to route take guides on the trunk layers, as in the
    # detailed route (trunk_guides.tcl).
    set rerouted_trunks {}
    foreach net [lindex [clock_network_nets $block] 0] {
        if {[dict exists $rerouted_names [$net getName]]} {
            lappend rerouted_trunks $net
        }
    }
    source flow/trunk_guides.tcl
    lassign [lift_trunk_guides $block $rerouted_trunks $clock_trunk_layers] lifted_nets lifted_boxes
    puts "eco route: $lifted_boxes gcell boxes of $lifted_nets of [llength $rerouted_trunks] trunk nets to route moved to the trunk layers"
    puts "eco route: [widen_trunk_guides $block $rerouted_trunks $clock_trunk_layers] trunk-layer boxes of the trunk nets to route widened by a gcell"
    set drc_report $stage_dir/${eco_stage}_drc.rpt
    detailed_route -output_drc $drc_report -droute_end_iter [expr {$droute_passes - 1}] -verbose 1
    set markers [regexp -all -line {^violation type} [read [open $drc_report]]]
    puts "eco route: $markers violations in attempt $attempt"
    foreach net $fixed_clock_nets {
        $net setWireType ROUTED
    }
}

write_db $stage_dir/$eco_stage.odb

# TIMING ON THE NEW WIRES
# Extracted once the database is written, since extraction reorders wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/${eco_stage}_after.spef
foreach corner {SS FF} {
    read_spef -corner $corner $stage_dir/${eco_stage}_after.spef
}
report_eco "after eco"
