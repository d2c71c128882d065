source flow/settings.tcl

# The specification's limits
set slvt_limit_pct 32.0
set outline_ratio 2.0
set outline_tolerance 0.02
set trunk_lowest M5

# DATABASE AND STAGE
if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
    puts "FAIL conformance: no readable database in DB"
    exit 1
}
set db_file $::env(DB)
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
    set stage $::env(STAGE)
} elseif {[regexp {place} [file tail $db_file]]} {
    set stage placed
} elseif {[regexp {cts} [file tail $db_file]]} {
    set stage cts
} elseif {[regexp {route|final} [file tail $db_file]]} {
    set stage routed
} else {
    puts "FAIL conformance: set STAGE to placed, cts or routed for $db_file"
    exit 1
}
if {$stage ni {placed cts routed}} {
    puts "FAIL conformance: unknown stage $stage"
    exit 1
}

read_libraries
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set report_dir $build/conformance
file mkdir $report_dir
set report_file $report_dir/[file rootname [file tail $db_file]].rpt
set report [open $report_file w]
set failures 0
set unjudged 0

proc line {text} {
    global report
    puts $text
    puts $report $text
}

proc result {ok what} {
    global failures
    if {$ok} {
        line "PASS $what"
    } else {
        line "FAIL $what"
        incr failures
    }
}

proc not_judged {what} {
    global unjudged
    line "NOT JUDGED $what"
    incr unjudged
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Every name of a failed item goes to the report alone
proc listing {label names} {
    global report
    if {[llength $names]} {
        puts $report "    $label: [join $names { }]"
    }
}

proc examples {names} {
    if {![llength $names]} {
        return ""
    }
    return ": [join [lrange $names 0 4] {, }]"
}

line "conformance of $db_file as a $stage database"

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set ratio [expr {$core_width / $core_height}]
line [format "die %.2f x %.2f um, core %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] $core_width $core_height]
result [expr {abs($ratio / $outline_ratio - 1.0) <= $outline_tolerance}] \
    [format "core west-east to north-south %.3f, specified %.1f" $ratio $outline_ratio]

# UTILIZATION
# Standard-cell plus macro area over core area, fill and taps left out. The
# 52% start is judged on the placed design by the floorplan check, since
# every later stage adds cells.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
line [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), started at %.0f%%" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area \
    [expr {100 * $start_utilization}]]

# THRESHOLD MIX
set flavour_count [dict create L 0 R 0 SL 0]
set cells 0
set unknown_flavour {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavour_count $flavour
    } else {
        lappend unknown_flavour [$master getName]
    }
}
result [expr {$cells > 0 && ![llength $unknown_flavour]}] \
    "$cells cells, each of a known threshold flavour[examples [lsort -unique $unknown_flavour]]"
set slvt_pct [expr {$cells ? 100.0 * [dict get $flavour_count SL] / $cells : 100.0}]
result [expr {$slvt_pct <= $slvt_limit_pct}] [format "SLVT %.1f%% of cells (LVT %d, RVT %d, SLVT %d), at most %.0f%%" \
    $slvt_pct [dict get $flavour_count L] [dict get $flavour_count R] [dict get $flavour_count SL] $slvt_limit_pct]

# PADDING
# A cell with five or more signal pins in its Liberty needs a free site on
# each side in its own row. Internal pins of the Liberty (IQN of the flops)
# are not signal pins. Fill and decap cells count as free.
set padded_masters {}
set pin_count_differs {}
set no_liberty {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $padded_masters $name] || [$master isBlock]} {
        continue
    }
    set lef_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr lef_pins
        }
    }
    set lib_cell [get_lib_cells -quiet */$name]
    if {[llength $lib_cell] != 1} {
        # Taps, fill and decap cells have no Liberty view and no signal pin
        if {$lef_pins} {
            lappend no_liberty $name
        }
        dict set padded_masters $name 0
        continue
    }
    set signal_pins 0
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $lib_pin direction] in {input output bidirect tristate}} {
            incr signal_pins
        }
    }
    if {$signal_pins != $lef_pins} {
        lappend pin_count_differs "$name ($signal_pins in Liberty, $lef_pins in LEF)"
    }
    dict set padded_masters $name [expr {[$master getType] eq "CORE" && $signal_pins >= 5}]
}
set padded_kinds [llength [lmap {name padded} $padded_masters {if {$padded} {set name} continue}]]
result [expr {![llength $no_liberty]}] \
    "[llength $no_liberty] cell masters with signal pins but no Liberty pin list[examples $no_liberty]"
line "padding: $padded_kinds of [dict size $padded_masters] cell masters have five or more signal pins in the Liberty"
foreach difference $pin_count_differs {
    line "    pin count differs: $difference"
}

set rows {}
set site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    set site_width [[$row getSite] getWidth]
}

set row_cells {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [dict get $padded_masters [$master getName]] [$inst getName]]
}
result [expr {$unplaced == 0}] "$unplaced cells not placed"

proc in_row {segments low high} {
    foreach segment $segments {
        lassign $segment x0 x1
        if {$low >= $x0 && $high <= $x1} {
            return 1
        }
    }
    return 0
}

set padded 0
set crowded {}
dict for {y members} $row_cells {
    set segments [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
    set members [lsort -integer -index 0 $members]
    set count [llength $members]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $members $index] x0 x1 needs_padding name
        if {!$needs_padding} {
            continue
        }
        incr padded
        set left_free [in_row $segments [expr {$x0 - $site_width}] $x0]
        if {$index > 0 && [lindex $members [expr {$index - 1}] 1] > $x0 - $site_width} {
            set left_free 0
        }
        set right_free [in_row $segments $x1 [expr {$x1 + $site_width}]]
        if {$index < $count - 1 && [lindex $members [expr {$index + 1}] 0] < $x1 + $site_width} {
            set right_free 0
        }
        if {!$left_free || !$right_free} {
            lappend crowded [string map {\\ {}} $name]
        }
    }
}
result [expr {$padded > 0 && ![llength $crowded]}] \
    "[llength $crowded] of $padded cells with five or more signal pins lack a free site on a side[examples $crowded]"
listing "cells without padding" $crowded

# RESERVED TRACKS
# The kit's M6 and M7 tracks, of which the last of every group of four from
# the kit's offset is left to chip routing.
set tracks_file [open $platform_dir/openRoad/make_tracks.tcl]
set kit_tracks [read $tracks_file]
close $tracks_file
set reserved {}
foreach {layer axis} {M6 y M7 x} {
    if {![regexp "make_tracks $layer \[^\n\]*-${axis}_offset (\[0-9.\]+) -${axis}_pitch (\[0-9.\]+)" $kit_tracks -> offset pitch]} {
        result 0 "kit tracks of $layer read from make_tracks.tcl"
        continue
    }
    set offset [ord::microns_to_dbu $offset]
    set pitch [ord::microns_to_dbu $pitch]
    set half_width [expr {[[$tech findLayer $layer] getWidth] / 2}]
    dict set reserved $layer [list $axis [expr {$offset + ($reserved_every - 1) * $pitch}] [expr {$reserved_every * $pitch}] $half_width]

    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set on_grid 0
    if {$grid ne "NULL"} {
        set count [expr {$axis eq "y" ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
        for {set index 0} {$index < $count} {incr index} {
            lassign [expr {$axis eq "y" ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}] origin lines step
            set first [lindex [dict get $reserved $layer] 1]
            set group [lindex [dict get $reserved $layer] 2]
            if {$step % $group == 0 && ($origin - $first) % $group == 0} {
                incr on_grid
            }
            if {$step % $group != 0 && ($first - $origin) % $step == 0} {
                incr on_grid
            }
        }
    }
    result [expr {$grid ne "NULL" && $on_grid == 0}] "$layer reserved tracks left out of the routing grid"
}

# Whether a box touches a reserved track, with a count of the boxes tested
set tested [dict create supply 0 pin 0 signal 0]
proc on_reserved {kind layer x0 y0 x1 y1} {
    global reserved tested
    if {![dict exists $reserved $layer]} {
        return 0
    }
    dict incr tested $kind
    lassign [dict get $reserved $layer] axis first pitch half_width
    if {$axis eq "y"} {
        set low $y0
        set high $y1
    } else {
        set low $x0
        set high $x1
    }
    set track [expr {int(ceil(double($low - $half_width - $first) / $pitch))}]
    set centre [expr {$first + $track * $pitch}]
    if {$centre <= $low - $half_width} {
        set centre [expr {$centre + $pitch}]
    }
    return [expr {$centre < $high + $half_width}]
}

set via_boxes {}
proc via_layer_boxes {via} {
    global via_boxes
    set name [$via getName]
    if {![dict exists $via_boxes $name]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set via_boxes $name $boxes
    }
    return [dict get $via_boxes $name]
}

# Wire shapes of a net as {layer x0 y0 x1 y1 kind}, kind wire, via or patch
proc wire_shapes {wire} {
    set shapes {}
    set rect_offsets {}
    set rect_index 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set have_point 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                set have_point 0
            } \
            $::odb::dbWireDecoder_RULE {
                set half [expr {[[$decoder getRule] getWidth] / 2}]
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                set point [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [lrange [$decoder getPoint_ext] 0 1]}]
                lassign $point x y
                if {$have_point && ($x != $last_x || $y != $last_y)} {
                    lappend shapes [list [$layer getName] \
                        [expr {min($x, $last_x) - $half}] [expr {min($y, $last_y) - $half}] \
                        [expr {max($x, $last_x) + $half}] [expr {max($y, $last_y) + $half}] wire]
                }
                set last_x $x
                set last_y $y
                set have_point 1
            } \
            $::odb::dbWireDecoder_TECH_VIA - \
            $::odb::dbWireDecoder_VIA {
                set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                foreach box [via_layer_boxes $via] {
                    lassign $box name bx0 by0 bx1 by1
                    lappend shapes [list $name [expr {$last_x + $bx0}] [expr {$last_y + $by0}] \
                        [expr {$last_x + $bx1}] [expr {$last_y + $by1}] via]
                }
                set other [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
                set layer $other
                set half [expr {[$layer getWidth] / 2}]
            } \
            $::odb::dbWireDecoder_RECT {
                # The decoder cannot give a patch's offsets to Tcl, so they
                # are read from the wire's operands, in the same order.
                # Opcode 14 is a patch, followed by its other three offsets.
                if {!$rect_index} {
                    for {set index 0} {$index < [$wire length]} {incr index} {
                        if {([$wire getOpcode $index] & 31) == 14} {
                            lappend rect_offsets [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
                        }
                    }
                }
                lassign [lindex $rect_offsets $rect_index] dx0 dy0 dx1 dy1
                incr rect_index
                lappend shapes [list [$layer getName] [expr {$last_x + $dx0}] [expr {$last_y + $dy0}] \
                    [expr {$last_x + $dx1}] [expr {$last_y + $dy1}] patch]
            }
    }
    return $shapes
}

# Signal wires, pins and supply shapes on the reserved tracks
set routed_nets 0
set signal_hits {}
set supply_hits 0
set strap_count {}
set pin_hits {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    lassign [$shape getViaXY] x y
                    foreach box [via_layer_boxes $via] {
                        lassign $box layer x0 y0 x1 y1
                        incr supply_hits [on_reserved supply $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
                    }
                } else {
                    set layer [[$shape getTechLayer] getName]
                    dict incr strap_count "[$net getName] $layer"
                    incr supply_hits [on_reserved supply $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    foreach shape [wire_shapes $wire] {
        if {[on_reserved signal {*}[lrange $shape 0 4]]} {
            lappend signal_hits [string map {\\ {}} [$net getName]]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [on_reserved pin [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend pin_hits [$bterm getName]
            }
        }
    }
}

# Masters with shapes of their own on M6 and M7, which this report does not
# place on tracks (the kit's cells and macros stop at M4)
set high_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $high_masters [$master getName]]} {
        continue
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set high 0
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in {M6 M7}} {
            set high 1
        }
    }
    dict set high_masters [$master getName] $high
}
set high_masters [lmap {name high} $high_masters {if {$high} {set name} continue}]
result [expr {![llength $high_masters]}] "[llength $high_masters] cell or macro masters with shapes on M6 or M7[examples $high_masters]"
result [expr {$supply_hits == 0}] \
    "$supply_hits of [dict get $tested supply] supply shapes and via landings on M6 and M7 lie on reserved tracks"
result [expr {![llength $pin_hits]}] \
    "[llength $pin_hits] of [dict get $tested pin] pin shapes on M6 and M7 lie on reserved tracks[examples $pin_hits]"
listing "pins on reserved tracks" $pin_hits
set signal_hits [lsort -unique $signal_hits]
if {$stage eq "routed"} {
    result [expr {$routed_nets > 0}] "$routed_nets signal nets carry routed wires"
    result [expr {![llength $signal_hits]}] \
        "[llength $signal_hits] signal nets with wires on reserved tracks, of [dict get $tested signal] shapes on M6 and M7[examples $signal_hits]"
    listing "nets on reserved tracks" $signal_hits
} else {
    not_judged "signal wires on reserved tracks, which need a routed database"
}

# SUPPLY LAYERS
# M8 and M9 carry the supply grid. That no signal wire or pin lies above M7
# is judged by the sign-off command's routing check (top_layer M7).
set straps {}
set missing {}
foreach supply {VDD VSS} {
    foreach layer {M8 M9} {
        set count [expr {[dict exists $strap_count "$supply $layer"] ? [dict get $strap_count "$supply $layer"] : 0}]
        lappend straps "$supply $layer $count"
        if {!$count} {
            lappend missing "$supply $layer"
        }
    }
}
result [expr {![llength $missing]}] "supply straps on M8 and M9 ([join $straps {, }])"
listing "no straps" $missing

# CLOCK NETWORK
# Traced from the clock ports through buffers, inverters and the clock pins
# of clock gates. A leaf net drives only register or macro clock pins; every
# other clock net is a trunk net.
set repeaters {}
foreach lib_cell [get_lib_cells *] {
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set repeaters [get_name $lib_cell] 1
    }
}

set clock_ports {clk ctl_clk fab_clk}
set trunk_nets {}
set leaf_nets 0
set clock_sinks 0
set dummy_loads 0
set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        result 0 "clock port $port in the database"
        continue
    }
    lappend queue [$bterm getNet]
}
set seen {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
        continue
    }
    dict set seen [$net getId] 1
    set onward 0
    set other 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $repeaters [$master getName]] || ([string match ICG* [$master getName]] && $pin eq "CLK")} {
            set outputs {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend outputs [$output getNet]
                }
            }
            # A repeater that drives nothing is a balancing load of the tree
            if {[llength $outputs]} {
                incr onward
                lappend queue {*}$outputs
            } else {
                incr dummy_loads
            }
        } elseif {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr clock_sinks
        } else {
            incr other
        }
    }
    if {$onward || $other} {
        lappend trunk_nets $net
    } else {
        incr leaf_nets
    }
}
line "clock network: [llength $trunk_nets] trunk nets, $leaf_nets leaf nets, $clock_sinks register and macro clock pins, $dummy_loads balancing loads"

# CLOCK TRUNK LAYERS
# Pin access is all that a trunk net may have below M5: at each of its pins
# (cell pins and ports), the vias from the pin's layer up to M5 with their
# landings, and wire and router patches on M1 to M4, each shape lying
# wholly within the access margin of that pin's shape.
if {$stage ne "routed"} {
    not_judged "clock trunk layers, which need a routed database"
} else {
    set access_margin_um 1.0
    line [format "pin access: vias to %s and wire on M1 to M4, each shape within %.1f um of a pin of its net" \
        $trunk_lowest $access_margin_um]
    set lowest [[$tech findLayer $trunk_lowest] getRoutingLevel]
    set margin [ord::microns_to_dbu $access_margin_um]
    set unrouted {}
    set low_trunks {}
    set low_shapes {}
    set low_length 0
    set low_vias 0
    set access_length 0
    set access_vias 0
    foreach net $trunk_nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted [string map {\\ {}} [$net getName]]
            continue
        }
        set access {}
        foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
            lappend access [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
        set beyond 0
        foreach shape [wire_shapes $wire] {
            lassign $shape layer x0 y0 x1 y1 kind
            if {[[$tech findLayer $layer] getRoutingLevel] >= $lowest} {
                continue
            }
            set length [expr {$kind eq "via" ? 0 : max($x1 - $x0, $y1 - $y0)}]
            set inside 0
            foreach box $access {
                lassign $box ax0 ay0 ax1 ay1
                if {$x0 >= $ax0 && $y0 >= $ay0 && $x1 <= $ax1 && $y1 <= $ay1} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                incr access_length $length
                incr access_vias [expr {$kind eq "via"}]
                continue
            }
            incr low_length $length
            incr low_vias [expr {$kind eq "via"}]
            set beyond 1
            if {[llength $low_shapes] < 5} {
                lappend low_shapes [format "%s %s %s (%.3f %.3f) to (%.3f %.3f)" [string map {\\ {}} [$net getName]] \
                    $layer $kind [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
            }
        }
        if {$beyond} {
            lappend low_trunks [string map {\\ {}} [$net getName]]
        }
    }
    result [expr {[llength $trunk_nets] > 0 && ![llength $unrouted]}] \
        "[llength $unrouted] of [llength $trunk_nets] clock trunk nets without wires[examples $unrouted]"
    result [expr {![llength $low_trunks]}] [format "%d clock trunk nets with %.2f um of wire and %d via landings below %s beyond pin access (pin access %.2f um, %d landings)%s" \
        [llength $low_trunks] [microns $low_length] $low_vias $trunk_lowest [microns $access_length] $access_vias [examples $low_trunks]]
    foreach shape $low_shapes {
        line "    $shape"
    }
    listing "trunk nets below $trunk_lowest" $low_trunks
}

# SUMMARY
if {$failures} {
    line "conformance $stage: $failures failed, $unjudged not judged at this stage"
} else {
    line "conformance $stage: all judged items passed, $unjudged not judged at this stage"
}
close $report
puts "report in $report_file"
exit [expr {$failures ? 1 : 0}]
