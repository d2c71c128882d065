source flow/settings.tcl
source flow/corners.tcl
load_stage_corners 11_route_detail {SS FF}
source flow/rules.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_clock_groups -asynchronous -group {clk ctl_clk} -group fab_clk
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock $clock_trunk_layers
set block [ord::get_db_block]

# With the ECO off, the routed database passes on unchanged.
if {!$eco_repair} {
    puts "eco: off, the routed database is written unchanged"
    write_db $stage_dir/12_eco.odb
    exit
}

# GLOBAL ROUTES
# The repairs estimate the nets that they change on global routes (without
# them repair stops at RSZ-0074), so the session routes the tile globally
# once. The detailed router keeps the wires of every net that the ECO leaves
# alone. Every such net keeps its extracted parasitics.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_passes
estimate_parasitics -global_routing

# PARASITICS
# From the routed database, extracted in a session of its own.
foreach corner {SS FF} {
    read_spef -corner $corner $stage_dir/12_eco_before.spef
}

proc report_eco {label} {
    foreach corner {SS FF} {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -corner $corner -sort_by_slack]
            set slack [expr {[llength $paths] ? [format "%.1f" [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
            puts "$label: $corner [expr {$side eq {max} ? {setup} : {hold}}] worst $slack ps"
        }
    }
    report_tns -digits 1
    puts "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
    report_check_types -max_slew -max_capacitance
}
report_eco "routed"

# STATE BEFORE REPAIR
# Only the nets whose pins change are routed again, so each net's pin list,
# and each cell's master and place, are kept.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

remove_fillers
set before_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before_pins [$net getName] [net_pins $net]
    }
}
set before_cells {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Global route follows the changes from here on.
global_route -start_incremental

# REPAIR
# Slew and load first, then setup, then hold with the kit's hold cells.
# On the tile, repair_design stopped at RSZ-0074, since this session's
# global route reached only 3 of the 7 pins of one net (run lanes-3). Each
# repair that stops is reported and the stage goes on with the next.
proc try_repair {label command} {
    if {[catch {uplevel #0 $command} message]} {
        puts "eco: $label stopped: $message"
    }
}
try_repair "slew repair" {repair_design -verbose}
try_repair "setup repair" {repair_timing -setup -max_iterations 300 -verbose}
source flow/hold_pins.tcl
delay_scan_inputs eco_hold_pin
unset_dont_use [get_lib_cells HB*]
try_repair "hold repair" {repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $eco_hold_buffer_percent -verbose}
set_dont_use [get_lib_cells HB*]
delay_scan_inputs eco_hold_pin_left

# CLOCK PIN SLEW
# repair_design leaves clock nets alone. The driver of each clock pin over
# the bound takes the next drive of its kind, once per net. A cell resized
# outside repair stops any later repair at EST-0104, so this comes last.
set clock_drives {
    BUF {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    ICG {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
}
set resized_drivers {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $eco_clock_slew_ps} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        set kind [string range $master 0 2]
        if {[dict exists $resized_drivers [$driver getName]] || ![dict exists $clock_drives $kind]} {
            continue
        }
        set drives [dict get $clock_drives $kind]
        set index [lsearch -exact $drives $master]
        if {$index >= 0 && $index < [llength $drives] - 1} {
            set bigger [lindex $drives [expr {$index + 1}]]
            replace_cell [sta::find_instance [$driver getName]] $bigger
            dict set resized_drivers [$driver getName] "$master $bigger"
        }
    }
}
dict for {name change} $resized_drivers {
    puts "clock driver $name: [join $change { to }]"
}
puts "clock drivers resized: [dict size $resized_drivers]"

# LEGALIZATION
# The cells that repair left alone are locked, so that only new and resized
# cells move. Where they find no room that way, the lock is taken off and
# neighbours may move too, whose nets are then routed again.
proc lock_unchanged {lock} {
    global block before_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_cells $name]} {
            continue
        }
        lassign [dict get $before_cells $name] master location status
        if {$lock && $master eq [[$inst getMaster] getName] && $status ne "FIRM"} {
            $inst setPlacementStatus LOCKED
        } elseif {!$lock && [$inst getPlacementStatus] eq "LOCKED" && $status ne "LOCKED"} {
            $inst setPlacementStatus $status
        }
    }
}
lock_unchanged 1
if {[catch {detailed_placement} message]} {
    puts "eco: legalization with the unchanged cells locked failed ($message), placed again with them free"
    lock_unchanged 0
    detailed_placement
}
lock_unchanged 0
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net is routed again when its pin list changed, or when one of its cells
# is new, resized or moved.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        dict set changed_cells $name new
        continue
    }
    lassign [dict get $before_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        dict set changed_cells $name resized
    } elseif {$location ne [$inst getLocation]} {
        dict set changed_cells $name moved
    }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
set kinds {new 0 resized 0 moved 0}
foreach kind [dict values $changed_cells] {
    dict incr kinds $kind
}
puts "eco: cells $kinds, [llength $rerouted] nets routed again"

global_route -end_incremental -congestion_report_file $stage_dir/12_congestion.rpt \
    -congestion_iterations $congestion_passes

# FILL
set fillers {}
foreach vt $vt_flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_[dict get $vt_tags $vt]
    }
}
filler_placement $fillers
check_placement -verbose

# ROUTE
set drc_report $stage_dir/12_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter [expr {$droute_passes - 1}] -verbose 1
set markers [regexp -all -line {^violation type} [read [open $drc_report]]]
puts "eco route: $markers violations"

write_db $stage_dir/12_eco.odb

# TIMING ON THE NEW WIRES
# Extracted once the database is written, since extraction reorders wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/12_eco_after.spef
foreach corner {SS FF} {
    read_spef -corner $corner $stage_dir/12_eco_after.spef
}
report_eco "after eco"
