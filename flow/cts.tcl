source flow/settings.tcl
source flow/corners.tcl
load_stage_corners 8_place_detail {SS FF}
source flow/rules.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
source flow/hold_pins.tcl

# CLOCK WIRE RC
# The tree is built against the trunk layers, which have about a third of the
# resistance that the platform assumes for clock wires. Its leaf nets are
# routed on M2 and M3 with the signals, so once the tree stands they are
# estimated again with those layers' RC. The builder takes one RC for every
# clock net, and so does estimate_parasitics.
set_wire_rc -clock -layers $clock_trunk_rc_layers

proc estimate_clock_parasitics {} {
    global clock_trunk_rc_layers clock_leaf_rc_layers
    set_wire_rc -clock -layers $clock_trunk_rc_layers
    estimate_parasitics -placement
    set_wire_rc -clock -layers $clock_leaf_rc_layers
    lassign [clock_network_nets [ord::get_db_block]] trunks leaves
    foreach net $leaves {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    set_wire_rc -clock -layers $clock_trunk_rc_layers
}

read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
# The chains join fab_clk to the core clocks only while they shift.
set_clock_groups -asynchronous -group {clk ctl_clk} -group fab_clk

# CLOCK PORT BUFFERS
# Placement buffers every port with a BUFx2, which on a clock port drove the
# root buffer with a 125 ps slew and added 140 ps of latency. The clock port
# buffers get the drive of the tree instead.
foreach clock {clk ctl_clk fab_clk} {
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            error "$clock port drives [$inst getName], not a port buffer"
        }
        $inst swapMaster [$db findMaster BUFx16f_ASAP7_75t_L]
    }
}

# MACRO CLOCK GATES
# Each macro clock pin is driven by an ICGx5 in its bank wrapper. The RVT
# gate gave 63 to 68 ps of slew at SS on the 25 fF pin, the LVT one at most
# 56 ps, so the gates that drive a macro take the LVT cell.
# The placer left the gates of the outer parameter banks up to 60 um from
# their macros, where the pin's slew reached 87 ps, so each gate is moved to
# the macro's edge beside the pin that it drives.
proc place_beside_pin {gate macro iterm} {
    set pin [$iterm getBBox]
    set outline [$macro getBBox]
    set width [[$gate getMaster] getWidth]
    set clearance [ord::microns_to_dbu 1.5]
    if {[$pin xCenter] - [$outline xMin] < [$outline xMax] - [$pin xCenter]} {
        set x [expr {[$outline xMin] - $clearance - $width}]
    } else {
        set x [expr {[$outline xMax] + $clearance}]
    }
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    $gate setLocation $x [$pin yCenter]
}

set macro_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set gate [$driver getInst]
            if {[$driver isOutputSignal] && [string match ICGx5_* [[$gate getMaster] getName]]} {
                $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
                place_beside_pin $gate $inst $iterm
                incr macro_gates
            }
        }
    }
}
puts "macro clock gates $macro_gates"

# REGISTER CLOCK GATES
# The single-drive RVT gate of a 32-bit register drove its subtree's first
# buffer with 145 ps of slew and 72 ps of delay at SS, and the builder then
# delayed the ungated registers by ten buffers to match. LVT gates, and the
# three-drive cell for the single-drive ones, took the mean latency at SS
# from 518 to 411 ps and the spread from 121 to 83 ps.
set register_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICGx([0-9]+)_ASAP7_75t_R$} $master -> drive]} {
        set drive [expr {$drive == 1 ? 3 : $drive}]
        $inst swapMaster [$db findMaster ICGx${drive}_ASAP7_75t_L]
        incr register_gates
    }
}
puts "register clock gates $register_gates"
detailed_placement

# TREES
# The builder puts every clock gate on a tree of its own, apart from the
# registers, and balances the two by the gates' insertion delays. Small
# clusters of gates keep those delays alike: the default of four gates over
# 168 um spread the core clock over 95 ps at SS, and this over 70 ps.
# The macro clock pins stay on their nets. Each hangs on its own gate in the
# wrapper. Taking the pins off during the tree left those gates without load,
# and the macros then came out from 90 ps before the earliest register to
# 390 ps after the latest.
# The builder's double spacing is left off: global route gives it to the
# trunk nets alone.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list BUFx12_ASAP7_75t_L \
    -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
    -apply_ndr none

set_propagated_clock [all_clocks]
estimate_clock_parasitics

# LATENCY TRIM
# The builder balances the gated trees against the free one by its own
# estimates. On the clock routes of run release-5 the spread at SS was
# 82 ps, from a state bank's data gate at the early end to the result
# store's job gate at the late end, with 98% of the sinks within 50 ps.
# Trimmed at the leaf drivers alone, the tree took 4,027 buffers.
source flow/clock_trim.tcl
set trim_buffers [trim_clock_spread $clock_trim_window_ps $clock_trim_rounds clk_trim {
    detailed_placement
    estimate_clock_parasitics
}]
puts "clk trim: $trim_buffers buffers"

# CONTROL CLOCK DELAY
# ctl_clk and clk are timed as one synchronous system, but the builder
# balances each tree alone, and the 96 control registers were clocked 260 ps
# before the core registers at SS. The host crossings then missed hold by up
# to 200 ps. Buffers at the control tree's root bring its mean arrival to
# within one buffer of the core clock's.
set port_buffer [[lindex [[[$block findBTerm ctl_clk] getNet] getITerms] 0] getInst]
foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
        set control_root [$iterm getNet]
    }
}
set delay_buffers 0

proc control_lag {} {
    estimate_clock_parasitics
    return [expr {[mean_clock_arrival clk SS] - [mean_clock_arrival ctl_clk SS]}]
}

proc add_control_delay {count} {
    global control_root port_buffer delay_buffers
    set location [lmap coordinate [$port_buffer getLocation] {ord::dbu_to_microns $coordinate}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$control_root getName] \
            -buffer_name ctl_clk_delay_$delay_buffers -net_name ctl_clk_delay -location $location
        incr delay_buffers
    }
}

# One buffer measures the step, and the rest are added at once.
set lag [control_lag]
add_control_delay 1
set step [expr {$lag - [control_lag]}]
add_control_delay [expr {max(0, round($lag / $step) - 1)}]
puts [format "ctl_clk delay: %d buffers of %.1f ps, %.1f ps before clk at SS, was %.1f ps" \
    $delay_buffers $step [control_lag] $lag]
detailed_placement

# BUDGETS ON THE TREE
# The port delays now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
# The chains join fab_clk to the core clocks only while they shift.
set_clock_groups -asynchronous -group {clk ctl_clk} -group fab_clk
estimate_clock_parasitics

# TIMING REPAIR
# Setup at SS, hold at both corners. Setup repair stops after 300
# iterations: on the first placement, whose misses lay in the RTL, an
# unbounded pass took the worst slack from -313 to -244 ps within 100
# iterations and then gained about 5 ns of TNS for every 100 more. The hold
# margin (settings.tcl) covers what routing and extraction take away.
# Nearly every scan input needs delay after its neighbour's output, and with
# buffers alone and a 10 ps margin the first tree on the stitched design took
# 13,236 of them, 11,579 on scan inputs. The kit's hold cells, barred for
# other use, give three to four times a small buffer's delay.
repair_timing -setup -max_iterations 300 -verbose
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $tree_hold_margin_ps -verbose
set_dont_use [get_lib_cells HB*]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_clock_parasitics

# REPORTS
source flow/stage_report.tcl

# CLOCK ROUTES
# The clock nets are routed alone on their layers and the tree is read on
# those routes, which is what global route gives it where the signals leave
# room. Signal nets carry no parasitics then, so only clock figures are
# printed.
set_routing_layers -signal M2-M7 -clock $clock_trunk_layers
lassign [clock_network_nets $block] trunks leaves
set_nets_to_route [net_names [concat $trunks $leaves]]
global_route
estimate_parasitics -global_routing
report_clock_tree "clock routes"

# CLOCK PIN SLEW
# On the clock routes of run lanes-3, 35 register clock pins lay over the
# specification's 60 ps (76.6 ps worst, in the lane register files' word
# clocks), and 4 were still over it at sign-off. The drivers of pins over
# the bound (settings.tcl) take the next drive. The global-route stage reads
# the tree again; a second global route in this session crashed in the
# router's net setup (run lanes-4).
if {[resize_clock_drivers $tree_clock_slew_ps]} {
    detailed_placement
    check_placement -verbose
}

write_db $stage_dir/9_cts.odb
