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
source flow/hold_pins.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock $clock_trunk_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# With the ECO off, the routed database passes on unchanged.
if {!$eco_repair} {
    puts "eco: off, the routed database is written unchanged"
    write_db $stage_dir/12_eco.odb
    exit
}

# PARASITICS
# Every net keeps its extracted parasitics (extract.tcl) until repair
# changes it, and a changed net is estimated from placement. A global route
# in this session was restored from the global-route stage's guides, which
# miss the pins of new cells, and repair then stopped at RSZ-0074 (run
# lanes-3).
estimate_parasitics -placement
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
# Each repair that stops is reported and the stage goes on with the next.
proc try_repair {label command} {
    if {[catch {uplevel #0 $command} message]} {
        puts "eco: $label stopped: $message"
    }
}
try_repair "slew repair" {repair_design -verbose}
try_repair "setup repair" {repair_timing -setup -max_iterations 300 -verbose}
delay_scan_inputs eco_hold_pin
unset_dont_use [get_lib_cells HB*]
try_repair "hold repair" {repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $eco_hold_buffer_percent -verbose}
set_dont_use [get_lib_cells HB*]
delay_scan_inputs eco_hold_pin_left

# CLOCK PIN SLEW
# A cell resized outside repair stops any later repair at EST-0104, so the
# clock drivers come last.
resize_clock_drivers $eco_clock_slew_ps
report_eco "repaired"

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

# NEIGHBOURS
# The router stopped with DRT-1231 at pins of unchanged nets within a micron
# of new cells (register file flops' scan enables), when it ripped those
# nets up (trial on run lanes-3). With a neighbour distance set, the signal
# nets of every cell within it of a changed cell, in its row and the rows
# beside it, are routed again too. Clock nets keep their wires, so that the
# tree stays as routed.
set neighbours {}
if {$eco_neighbour_um >= 0} {
    set reach [ord::microns_to_dbu $eco_neighbour_um]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set rows {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    dict for {name kind} $changed_cells {
        set box [[$block findInst $name] getBBox]
        set first [expr {[$box yMin] / $row_height - 1}]
        set last [expr {([$box yMax] - 1) / $row_height + 1}]
        for {set row $first} {$row <= $last} {incr row} {
            if {![dict exists $rows $row]} {
                continue
            }
            foreach entry [dict get $rows $row] {
                lassign $entry x0 x1 other
                if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
                    dict set neighbours $other 1
                }
            }
        }
    }
}

set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set touched [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {[dict exists $changed_cells $inst_name]} {
                set touched 1
                break
            }
            if {!$clock && [dict exists $neighbours $inst_name] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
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
puts "eco: cells $kinds, [dict size $neighbours] cells beside them, [llength $rerouted] nets routed again"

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

write_db $stage_dir/12_eco_placed.odb

# ROUTE
# On a routed tile the router can stop with DRT-1231 at a pin of an
# unchanged net beside the new cells, when it rips that net up (a register
# file flop's scan enable, in a trial on run lanes-3). The nets of the pins
# that it names lose their wires as well, and the route runs again.
set drc_report $stage_dir/12_eco_drc.rpt
set route_command [list detailed_route -output_drc $drc_report -droute_end_iter [expr {$droute_passes - 1}] -verbose 1]
for {set attempt 1} {1} {incr attempt} {
    set route_log $stage_dir/12_eco_route_$attempt.log
    set failed [catch {tee -file $route_log $route_command} message]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read [open $route_log]]]
    if {![llength $pins] || $attempt == $eco_route_attempts} {
        error "eco route attempt $attempt: $message"
    }
    foreach {line pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco route attempt $attempt: $pin without access point, [$net getName] routed again"
    }
}
set markers [regexp -all -line {^violation type} [read [open $drc_report]]]
puts "eco route: $markers violations after $attempt attempts"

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
