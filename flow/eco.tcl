# ROUNDS
# Each round repairs the routed database of the stage before it (ECO_FROM)
# on that database's extraction (ECO_SPEF) and writes the repaired
# placement of its own stage (ECO_STAGE), whose nets are then routed by
# eco_route.tcl.
set eco_input $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
source flow/eco_session.tcl

# With the ECO off, the routed database passes on unchanged.
if {!$eco_repair} {
    puts "eco: off, the routed database is passed on unchanged"
    write_db $stage_dir/${eco_stage}_placed.odb
    close [open $stage_dir/${eco_stage}_nets.txt w]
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
    read_spef -corner $corner $::env(ECO_SPEF)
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

# CLOCK SPREAD
# Routing adds to the spread that the tree left on its clock routes (55.0 to
# 81.7 ps at SS in run lanes-4), so the tree is trimmed again on the
# extraction, in one round. Its buffers are legalized with the other new
# cells below. Only the rounds in eco_clock_rounds edit the clock; the
# others leave every clock net as routed, its drivers and the slew drivers
# too.
set clock_round [expr {$eco_stage in $eco_clock_rounds}]
set clock_net_names {}
foreach net [concat {*}[clock_network_nets $block]] {
    dict set clock_net_names [$net getName] 1
}
source flow/clock_trim.tcl
if {$clock_round} {
    set trim_buffers [trim_clock_spread $eco_clock_trim_window_ps 1 clk_trim_$eco_stage {}]
    puts "eco clk trim: $trim_buffers buffers"
} else {
    puts "eco clk trim: none, the round repairs the data paths alone (eco_clock_rounds)"
}

# REPAIR
# Slew and load first, then setup, then hold with the kit's hold cells.
# Each repair that stops is reported and the stage goes on with the next.
proc try_repair {label command} {
    if {[catch {uplevel #0 $command} message]} {
        puts "eco: $label stopped: $message"
    }
}
try_repair "slew repair" {repair_design -slew_margin $eco_slew_margin_pct -verbose}
try_repair "setup repair" {repair_timing -setup -setup_margin $eco_setup_margin_ps -max_iterations 300 -verbose}
delay_scan_inputs eco_hold_pin
unset_dont_use [get_lib_cells HB*]
try_repair "hold repair" {repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_setup_margin_ps \
    -max_buffer_percent $eco_hold_buffer_percent -verbose}
set_dont_use [get_lib_cells HB*]
delay_scan_inputs eco_hold_pin_left

# CLOCK PIN SLEW
# A cell resized outside repair stops any later repair at EST-0104, so the
# clock drivers come last.
if {$clock_round} {
    resize_clock_drivers $eco_clock_slew_ps
}

# SLEW DRIVERS
# Design repair judges a net by its placement estimate, and even with its
# margin it left 50 pins over the slew limit on the extraction of run
# lanes-4, most on BUFx2 cells that drive a write-mask bit to four state
# banks 125 um apart (365 ps extracted, 300 ps estimated). The driver of
# each such pin takes the smallest cell of its family and threshold flavour
# with twice its drive, or the largest there is.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    return [lmap {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {set name}]
}
proc drive_strength {master} {
    regexp {x(p?)([0-9]+)f?_ASAP7} $master -> point digits
    return [expr {$point eq "p" ? "0.$digits" : $digits}]
}
set slew_drivers {}
foreach name [slew_violators] {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {!$clock_round && [dict exists $clock_net_names [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set slew_drivers [[$iterm getInst] getName] 1
        }
    }
}
set slew_resized 0
set slew_masters {}
foreach name [dict keys $slew_drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    dict set slew_masters $name $master
    if {![regexp {^(\w+?)x(p?[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> family drive flavour]} {
        continue
    }
    set current [drive_strength $master]
    set stronger {}
    foreach lib_cell [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
        set candidate [get_name $lib_cell]
        set barred [expr {![regexp "^${family}x(p?\[0-9\]+f?)_ASAP7_75t_$flavour\$" $candidate]}]
        foreach pattern $dont_use {
            set barred [expr {$barred || [string match $pattern $candidate]}]
        }
        if {!$barred && [drive_strength $candidate] > $current} {
            dict set stronger $candidate [drive_strength $candidate]
        }
    }
    set choice ""
    foreach {candidate strength} [lsort -real -stride 2 -index 1 $stronger] {
        set choice $candidate
        if {$strength >= 2 * $current} {
            break
        }
    }
    if {$choice ne ""} {
        replace_cell [sta::find_instance $name] $choice
        puts "slew driver $name: $master to $choice"
        incr slew_resized
    }
}
puts "slew drivers resized: $slew_resized of [dict size $slew_drivers]"

# SLEW SPLIT
# Where a pin stays over the limit with its driver resized, the wire is the
# cause: the routed net is long for its loads, or its driver is a cell that
# takes no stronger one. The loads are grouped by place, the farthest from
# the driver first, each group holding the loads within eco_split_radius_um
# of its first; each group of two or more loads beyond that radius from the
# driver gets a buffer at its centre. A driver that could not be resized gets one beside it for
# what its net still drives. Clock nets are left to the tree.
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc load_groups {driver_point loads radius} {
    lassign $driver_point dx dy
    set order {}
    foreach load $loads {
        lassign $load name x y
        lappend order [list $name $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
    set groups {}
    set left [lsort -real -decreasing -index 3 $order]
    while {[llength $left]} {
        lassign [lindex $left 0] seed sx sy
        set members {}
        set rest {}
        foreach load $left {
            lassign $load name x y
            if {abs($x - $sx) + abs($y - $sy) <= $radius} {
                lappend members $load
            } else {
                lappend rest $load
            }
        }
        lappend groups $members
        set left $rest
    }
    return $groups
}

set split_nets {}
foreach name [slew_violators] {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {![dict exists $clock_net_names [$net getName]]} {
        dict set split_nets [$net getName] 1
    }
}
set split_buffers 0
foreach net_name [dict keys $split_nets] {
    set net [$block findNet $net_name]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[pin_point $iterm]]
        }
    }
    if {$driver eq "NULL"} {
        puts "slew split $net_name: driven by a port, left"
        continue
    }
    set driver_name [[$driver getInst] getName]
    set driver_point [pin_point $driver]
    set added 0
    foreach group [load_groups $driver_point $loads $eco_split_radius_um] {
        set near 0
        set x_sum 0
        set y_sum 0
        set pins {}
        foreach load $group {
            lassign $load name x y
            lassign $driver_point dx dy
            set near [expr {$near || abs($x - $dx) + abs($y - $dy) <= $eco_split_radius_um}]
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
            lappend pins [get_pins $name]
        }
        set count [llength $group]
        if {$near || $count < 2} {
            continue
        }
        set cell [expr {$count > 6 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
        set label slew_split_${eco_stage}_$split_buffers
        insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins \
            -location [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]] \
            -buffer_name $label -net_name $label
        incr split_buffers
        incr added
    }
    set weak [expr {![dict exists $slew_drivers $driver_name] || [[[$block findInst $driver_name] getMaster] getName] eq [dict get $slew_masters $driver_name]}]
    if {$weak} {
        set pins {}
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        set label slew_split_${eco_stage}_$split_buffers
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net_name -load_pins $pins \
            -location $driver_point -buffer_name $label -net_name $label
        incr split_buffers
        incr added
    }
    puts "slew split $net_name: [llength $loads] loads, $added buffers[expr {$weak ? {, one beside its driver} : {}}]"
}
puts "slew split: $split_buffers buffers on [dict size $split_nets] nets"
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

# INCREMENTAL GLOBAL ROUTE
# On the tile's full capacity the incremental route sent single nets round
# the crowded places: in the first round of run lanes-6 a register-file
# flop's output to four loads within 24 um got 157 um of guide, up over a
# parameter bank and back. With infinite capacity the same round gave it
# under 46 um, with the same share of each layer over all the nets to route
# (trial in runs/lanes-6.rst); the detailed router resolves the crowding.
# The incremental route also reroutes the nets of every cell that repair
# resized or moved and then put back, as its trials do, and takes their
# wires: 115 nets in the first round of run lanes-7, 36 of them clock nets,
# and in run lanes-6 the register-file leaf net that then missed the clock
# slew limit. In a probe on lanes-7's detailed route, a register-file flop
# given another cell and its own back before the route lost the wires of
# all five of its nets; a second one, whose nets' wires were detached across
# the route and attached after it, kept them. So the clock nets that the
# round does not route again have their wires detached across the route.
# With every such net's wire detached (97,049 nets), the first round of
# lanes-7 stood in the route's maze stage for 34 minutes on one thread and
# was stopped; in a probe with 500 cells given another cell and their own
# back, the route took a second with the 3,603 clock nets' wires detached.
# Signal nets that lose their wires are routed again with the others.
set rerouted_names {}
foreach name $rerouted {
    dict set rerouted_names $name 1
}
set detached {}
foreach net [concat {*}[clock_network_nets $block]] {
    if {[dict exists $rerouted_names [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        lappend detached $net $wire
    }
}
global_route -end_incremental -infinite_cap
foreach {net wire} $detached {
    $wire attach $net
}
puts "eco: [expr {[llength $detached] / 2}] clock nets not routed again kept their wires across the incremental global route"

# A net that still has no wire is routed again with the others, and
# counted.
set wireless 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $rerouted_names [$net getName]]} {
        continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend rerouted [$net getName]
        incr wireless
    }
}
puts "eco: $wireless more nets lost their wires to the incremental global route, [llength $rerouted] nets to route"

# FILL
set fillers {}
foreach vt $vt_flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_[dict get $vt_tags $vt]
    }
}
filler_placement $fillers
check_placement -verbose

write_db $stage_dir/${eco_stage}_placed.odb

# NETS TO ROUTE
set nets [open $stage_dir/${eco_stage}_nets.txt w]
puts $nets [join $rerouted \n]
close $nets
