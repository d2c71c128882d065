source flow/settings.tcl
load_stage final
set view_dir $build/views
file mkdir $view_dir

# ABSTRACT
# write_abstract_lef bloats every shape by ten pitches, which covers most of
# the reserved M6 track length, and without bloat its abstract of the routed
# tile is 189 MB. Its M6 and M7 obstructions are therefore replaced by the
# tile's own shapes on those layers, merged along each track and kept clear
# of the reserved tracks.
# The shapes are read before extraction, because extract_parasitics rebuilds
# every routed wire as ordered paths and drops the router's patches.
set abstract_raw $view_dir/$top.lef.raw
set abstract_part $view_dir/$top.lef.part
write_abstract_lef $abstract_raw

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set open_layers {M6 M7}
foreach layer $open_layers {
    set own($layer) {}
    set pin_boxes($layer) {}
}

# The kit's cells and the three macros stop at M4.
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $open_layers} {
                error "[$master getName] has shapes on [$layer getName], which the abstract does not place"
            }
        }
    }
}

# Via shapes on M6 and M7, relative to the via's origin
proc via_boxes {via} {
    global via_cache open_layers
    if {![info exists via_cache($via)]} {
        set via_cache($via) {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $open_layers} {
                lappend via_cache($via) [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $via_cache($via)
}

proc add_via {via x y} {
    global own
    foreach box [via_boxes $via] {
        lassign $box layer x0 y0 x1 y1
        lappend own($layer) [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
}

# Signal wires and vias
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                add_via $via {*}[$shape getViaXY]
            } elseif {[[$shape getTechLayer] getName] in $open_layers} {
                lappend own([[$shape getTechLayer] getName]) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    # Router patches, which the path iterator skips. The decoder cannot give
    # a patch's offsets to Tcl, so they are read from the wire's operands:
    # opcode 14 is a patch, followed by its other three offsets.
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    if {![llength $patches]} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set layer [[$decoder getLayer] getName]
            } \
            $::odb::dbWireDecoder_POINT {
                lassign [$decoder getPoint] x y
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint_ext] x y
            } \
            $::odb::dbWireDecoder_TECH_VIA - \
            $::odb::dbWireDecoder_VIA {
                set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
            } \
            $::odb::dbWireDecoder_RECT {
                lassign [lindex $patches 0] dx0 dy0 dx1 dy1
                set patches [lrange $patches 1 end]
                if {$layer in $open_layers} {
                    lappend own($layer) [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
                }
            }
    }
}

# Supply straps and via stacks
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                add_via $via {*}[$box getViaXY]
            } elseif {[[$box getTechLayer] getName] in $open_layers} {
                lappend own([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Pins, which the abstract carries as they are
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $open_layers} {
                lappend pin_boxes([$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# OBSTRUCTIONS ON M6 AND M7
# Each layer is worked on with its tracks running along x, so M7 has x and y
# swapped. A gap along a track shorter than two end-to-end spacings and a
# wire of minimum area cannot take another wire, so the shapes on either side
# become one obstruction. Every obstruction then keeps the layer's minimum
# spacing to the wire width of each reserved track, and only the tile's own
# shapes stay where they reach into that band.
proc region {boxes swap} {
    set sets [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        if {$swap} {
            odb::newSetFromRect $y0 $x0 $y1 $x1
        } else {
            odb::newSetFromRect $x0 $y0 $x1 $y1
        }
    }]
    return [odb::orSets $sets]
}

set die [$block getDieArea]
foreach layer $open_layers {
    set tech_layer [$tech findLayer $layer]
    set swap [expr {[$tech_layer getDirection] eq "VERTICAL"}]
    set low [expr {$swap ? [$die yMin] : [$die xMin]}]
    set high [expr {$swap ? [$die yMax] : [$die xMax]}]
    set span [expr {$swap ? [$die xMax] : [$die yMax]}]

    # The reserved tracks are the ones that the routing grid leaves out: the
    # last of each group, one pitch after the grid's last origin.
    set grid [$block findTrackGrid $tech_layer]
    set origins {}
    set steps {}
    set count [expr {$swap ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [expr {$swap ? [$grid getGridPatternX $index] : [$grid getGridPatternY $index]}] origin lines step
        lappend origins $origin
        lappend steps $step
    }
    set origins [lsort -integer $origins]
    set pitch [expr {[lindex $origins 1] - [lindex $origins 0]}]
    set group [lindex $steps 0]
    if {[llength $origins] != $reserved_every - 1 || [llength [lsort -unique $steps]] != 1 || $group != $reserved_every * $pitch} {
        error "$layer routing grid ($origins, steps $steps) is not $reserved_every tracks a group with the last one left out"
    }
    set clearance [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
    set bands {}
    for {set centre [expr {[lindex $origins end] + $pitch}]} {$centre - $clearance < $span} {incr centre $group} {
        lappend bands [list $low [expr {$centre - $clearance}] $high [expr {$centre + $clearance}]]
    }
    set reserved_count [llength $bands]
    set bands [region $bands 0]

    set end_to_end 0
    foreach rule [$tech_layer getTechLayerSpacingEolRules] {
        set end_to_end [expr {max($end_to_end, [$rule getEndToEndSpace])}]
    }
    set min_length [expr {int(ceil([$tech_layer getArea] * $dbu * $dbu / [$tech_layer getWidth]))}]
    set half_gap [expr {(2 * $end_to_end + $min_length - 1) / 2}]

    set shapes [region $own($layer) $swap]
    set pins [region $pin_boxes($layer) $swap]
    set merged [odb::shrinkSet [odb::bloatSet [odb::orSet $shapes $pins] $half_gap 0] $half_gap 0]
    set kept [odb::subtractSet [odb::orSet [odb::subtractSet $merged $bands] $shapes] $pins]
    set obstructions($layer) {}
    foreach rect [odb::getRectangles $kept] {
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$swap} {
            set box [list [$rect yMin] [$rect xMin] [$rect yMax] [$rect xMax]]
        }
        lappend obstructions($layer) [lmap value $box {expr {$value / double($dbu)}}]
    }
    puts [format "abstract %s: %d shapes of the tile and %d pin shapes, %d obstructions, %d reserved tracks kept open" \
        $layer [llength $own($layer)] [llength $pin_boxes($layer)] [llength $obstructions($layer)] $reserved_count]
}

# The abstract with its M6 and M7 obstructions replaced
set source [open $abstract_raw]
set target [open $abstract_part w]
set in_obs 0
set skip 0
set replaced 0
while {[gets $source text] >= 0} {
    if {[regexp {^\s*OBS\s*$} $text]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $text -> layer]} {
        set skip [expr {$layer in $open_layers}]
    } elseif {$in_obs && [regexp {^\s*END\s*$} $text]} {
        foreach layer $open_layers {
            if {[llength $obstructions($layer)]} {
                puts $target "    LAYER $layer ;"
                foreach box $obstructions($layer) {
                    puts $target "     RECT  [join $box] ;"
                }
            }
        }
        set in_obs 0
        set skip 0
        set replaced 1
    }
    if {!$skip} {
        puts $target $text
    }
}
close $source
close $target
if {!$replaced} {
    error "no OBS section in $abstract_raw"
}
file delete $abstract_raw

# NETLIST
# Taps, filler and decap cells have no Liberty view and are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $view_dir/$top.v

# PARASITICS
# The kit's extraction rules hold one model, so every corner's SPEF carries
# the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
    file delete -force $view_dir/${top}_$corner.spef
    write_spef $view_dir/${top}_$corner.spef
    if {![file exists $view_dir/${top}_$corner.spef]} {
        error "no parasitics written for $corner"
    }
}

# CONSTRAINTS
# The functional SDC as timed on the routed tile, without the port drivers,
# as the Liberty views are written.
read_spef $view_dir/${top}_SS.spef
source flow/no_drivers.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
write_sdc -no_timestamp $view_dir/$top.sdc

# ABSTRACT IN PLACE
# Renamed last, since make takes the abstract as the mark of the whole session.
file rename -force $abstract_part $view_dir/$top.lef
