source flow/settings.tcl
read_db [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$stage_dir/7_place_global.odb"}]
set block [ord::get_db_block]
set failures 0

proc result {ok what} {
    global failures
    if {$ok} {
        puts "PASS $what"
    } else {
        puts "FAIL $what"
        incr failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# OUTLINE
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - $aspect_ratio) < 0.02}] [format "core %.2f x %.2f um, west-east to north-south %.3f" $core_width $core_height $ratio]

# UTILIZATION
# Cells that the floorplan sized the core for; taps and port buffers came later.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP" && ![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {abs($utilization - 100 * $start_utilization) <= 1.0}] [format "utilization %.1f%%, planned %.0f%%" $utilization [expr {100 * $start_utilization}]]

# MACROS
# Each bank has a keep-out, and the edge with its pins faces a free gap.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] == 20}] "[llength $macros] banks"

set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach inst $macros {
    set box [$inst getBBox]
    set kept 0
    foreach other $blockages {
        if {[$other xMin] < [$box xMin] && [$other yMin] < [$box yMin] && [$other xMax] > [$box xMax] && [$other yMax] > [$box yMax]} {
            set kept 1
        }
    }
    set name [string map {\\ {}} [$inst getName]]
    result $kept "keep-out around $name"

    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend pin_x [[$iterm getBBox] xMin]
        }
    }
    set west [expr {abs([tcl::mathfunc::min {*}$pin_x] - [$box xMin]) < abs([tcl::mathfunc::min {*}$pin_x] - [$box xMax])}]
    set reach [ord::microns_to_dbu [expr {$column_gap / 2}]]
    set facing_x [expr {$west ? [$box xMin] - $reach : [$box xMax] + $reach}]
    set free 1
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]
            && $facing_x > [$other_box xMin] && $facing_x < [$other_box xMax]} {
            set free 0
        }
        if {$other ne $inst && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]
            && (($west && [$other_box xMax] > $facing_x && [$other_box xMax] <= [$box xMin])
                || (!$west && [$other_box xMin] < $facing_x && [$other_box xMin] >= [$box xMax]))} {
            set free 0
        }
    }
    result [expr {[$inst getOrient] in {R0 MY} && $free}] \
        "$name [$inst getOrient], pins face a gap to the [expr {$west ? "west" : "east"}]"
}

# FENCES
foreach stage {u_fab_stage1 u_fab_stage2} fraction {1 2} {
    set region [$block findRegion $stage]
    if {$region eq "NULL"} {
        result 0 "fence for $stage"
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set inside 0
    set members [$region getRegionInsts]
    foreach inst $members {
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
            incr inside
        }
    }
    set centre [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]] / $core_width}]
    result [expr {[llength $members] == 256 && $inside == 256 && abs($centre - $fraction / 3.0) < 0.1}] \
        [format "%s: %d of %d registers in its fence at %.2f of the width" $stage $inside [llength $members] $centre]
}

# PINS
set die [$block getDieArea]
set field_y0 [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set field_y1 [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
set edges {
    cmd_* north prs_* north clk north rst_n north
    axi_* south ctl_clk south ctl_rst_n south scan_* south
    fab_clk west fab_in* west fab_out* east
}
set misplaced {}
set off_layer {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set edge ""
    if {[$box yMax] == [$die yMax]} { set edge north }
    if {[$box yMin] == [$die yMin]} { set edge south }
    if {[$box xMin] == [$die xMin]} { set edge west }
    if {[$box xMax] == [$die xMax]} { set edge east }
    set planned ""
    foreach {pattern side} $edges {
        if {$planned eq "" && [string match $pattern $name]} {
            set planned $side
        }
    }
    if {$edge ne $planned || ($edge in {west east} && ([$box yMin] < $field_y0 || [$box yMax] > $field_y1))} {
        lappend misplaced $name
    }
    if {$layer ni {M4 M5 M6 M7}} {
        lappend off_layer $name
    }
}
result [expr {![llength $misplaced]}] "pins on their planned edges, fabric beside the bank field [lrange $misplaced 0 4]"
result [expr {![llength $off_layer]}] "pins on M4 to M7 [lrange $off_layer 0 4]"

# LAYERS
# Signals on M1 to M7, M8 and M9 for power only.
set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set layers {}
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layers [list [$decoder getLayer]]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set layers [list [[$decoder getTechVia] getTopLayer]]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set layers [list [[$decoder getVia] getTopLayer]]
        }
        foreach layer $layers {
            if {[$layer getName] in {M8 M9}} {
                incr high_signal
            }
        }
    }
}
result [expr {$high_signal == 0}] "no signal wire on M8 or M9"

set power_layers {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set power_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
}
result [expr {[dict exists $power_layers M8] && [dict exists $power_layers M9]}] "power grid on M8 and M9 ([lsort [dict keys $power_layers]])"

# RESERVED TRACKS
# One track in four on M6 and M7 is out of the grid, and no power shape or
# via landing lies on one.
set reserved {}
foreach layer {M6 M7} {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set count [expr {$layer eq "M6" ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    set origins {}
    for {set index 0} {$index < $count} {incr index} {
        set pattern [expr {$layer eq "M6" ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}]
        lassign $pattern origin lines step
        lappend origins [expr {($origin - 16) / 64}]
        set group_pitch $step
    }
    set missing {}
    for {set index 0} {$index < $reserved_every} {incr index} {
        if {$index ni $origins} {
            lappend missing $index
        }
    }
    result [expr {[llength $missing] == 1 && $group_pitch == 64 * $reserved_every}] "$layer keeps [llength $origins] tracks in $reserved_every"
    dict set reserved $layer [expr {16 + 64 * [lindex $missing 0]}]
}

set on_reserved 0
proc overlaps_reserved {low high first} {
    global reserved_every
    set pitch [expr {64 * $reserved_every}]
    set index [expr {int(floor(($low - $first) / double($pitch)))}]
    foreach track [list $index [expr {$index + 1}]] {
        set centre [expr {$first + $track * $pitch}]
        if {$high > $centre - 16 && $low < $centre + 16} {
            return 1
        }
    }
    return 0
}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set boxes {}
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne "NULL"} {
                        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                if {$layer eq "M6"} {
                    incr on_reserved [overlaps_reserved $y0 $y1 [dict get $reserved M6]]
                } elseif {$layer eq "M7"} {
                    incr on_reserved [overlaps_reserved $x0 $x1 [dict get $reserved M7]]
                }
            }
        }
    }
}
result [expr {$on_reserved == 0}] "$on_reserved power shapes on reserved M6 and M7 tracks"

# SCAN
# Every flop is a scan flop whose enable comes from scan_en. The only latches
# are the chains' lockup latches.
# Placement buffers scan_en as a tree, which is followed to its leaves.
set scan_en_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $scan_en_nets]} {incr index} {
    foreach iterm [[lindex $scan_en_nets $index] getITerms] {
        if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend scan_en_nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
set plain 0
set scan 0
set loose 0
set lockups 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DLL* $master] && [string match scan*_lockup* [$inst getName]]} {
        incr lockups
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        incr plain
    } elseif {[string match SDFH* $master]} {
        incr scan
        if {[[$inst findITerm SE] getNet] ni $scan_en_nets} {
            incr loose
        }
    }
}
result [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $lockups lockup latches, $plain other flops or latches"
result [expr {$loose == 0}] "$loose scan flops with SE not on scan_en"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
