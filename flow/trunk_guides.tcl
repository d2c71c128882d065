# TRUNK GUIDES
# The global router leaves some clock trunk nets on M2 to M4 away from their
# pins: in run lanes-5, 112 of 1,245 trunk nets had guides there outside the
# gcells of their pins, the word clocks of the lane register files among
# them (M4 runs of up to 35 um from a word gate to its first buffer), and
# the detailed router follows its guides. Before detailed routing, each
# guide box of a trunk net below the lowest trunk layer is split into its
# gcells; a gcell that holds a pin of the net keeps the box's layer, and
# every other gcell moves to the lowest trunk layer of the same preferred
# direction (M2 and M4 to M6, M1 and M3 to M5). Each pin gcell also gets a
# box on every layer from M1 to the highest layer that the moved boxes
# take, so that the pin reaches them by a via stack. Returns the number of
# nets whose guides changed and the number of gcell boxes moved. The trunk
# layers are given as a range, as set_routing_layers takes them (M5-M7).
proc lift_trunk_guides {block nets trunk_range} {
    set tech [[ord::get_db] getTech]
    lassign [split $trunk_range -] bottom top
    set trunk_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $bottom] getRoutingLevel]
            && [$layer getRoutingLevel] <= [[$tech findLayer $top] getRoutingLevel]} {
            lappend trunk_layers [$layer getName]
        }
    }
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$block getDieArea]

    # Lowest trunk layer for each preferred direction, and the layers below
    set lowest_level [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
    set target {}
    foreach name $trunk_layers {
        set layer [$tech findLayer $name]
        if {![dict exists $target [$layer getDirection]]} {
            dict set target [$layer getDirection] $layer
        }
    }
    set moved_to {}
    set stack {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set level [$layer getRoutingLevel]
        if {$level < $lowest_level} {
            dict set moved_to [$layer getName] [dict get $target [$layer getDirection]]
        }
        if {$level <= max([[dict get $target HORIZONTAL] getRoutingLevel], [[dict get $target VERTICAL] getRoutingLevel])} {
            lappend stack $layer
        }
    }

    set nets_changed 0
    set boxes_moved 0
    foreach net $nets {
        set pin_cells {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            foreach i [gcell_span $grid_x [$box xMin] [$box xMax]] {
                foreach j [gcell_span $grid_y [$box yMin] [$box yMax]] {
                    dict set pin_cells "$i $j" 1
                }
            }
        }
        set boxes {}
        set moved 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set layer [$guide getLayer]
            if {![dict exists $moved_to [$layer getName]]} {
                lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            foreach i [gcell_span $grid_x [$box xMin] [$box xMax]] {
                foreach j [gcell_span $grid_y [$box yMin] [$box yMax]] {
                    if {[dict exists $pin_cells "$i $j"]} {
                        lappend boxes [list $layer {*}[gcell_box $grid_x $grid_y $die $i $j]]
                    } else {
                        lappend boxes [list [dict get $moved_to [$layer getName]] {*}[gcell_box $grid_x $grid_y $die $i $j]]
                        incr moved
                    }
                }
            }
        }
        if {!$moved} {
            continue
        }
        foreach cell [dict keys $pin_cells] {
            foreach layer $stack {
                lappend boxes [list $layer {*}[gcell_box $grid_x $grid_y $die {*}$cell]]
            }
        }
        $net clearGuides
        foreach entry [lsort -unique $boxes] {
            lassign $entry layer x0 y0 x1 y1
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        incr nets_changed
        incr boxes_moved $moved
    }
    return [list $nets_changed $boxes_moved]
}

# Each guide box of a trunk net on a trunk layer is widened by one gcell on
# both sides across its layer's preferred direction. Where a lane register
# file's word trees gather, their vias to M6 take the M5 tracks inside a
# one-gcell guide column, and a trunk run on M5 stepped round each of them
# on M4 (pairs of M4 jogs a worker apart, at the column's edge). Routed
# alone on lanes-5's global-route database with the lifted guides, the
# trunk nets left 313 nets with 547.0 um of wire below M5 beyond pin access
# on one-gcell columns and 218 nets with 227.2 um on widened ones (trial in
# runs/lanes-6.rst). Returns the number of boxes widened.
proc widen_trunk_guides {block nets trunk_range} {
    set tech [[ord::get_db] getTech]
    lassign [split $trunk_range -] bottom top
    set low [[$tech findLayer $bottom] getRoutingLevel]
    set high [[$tech findLayer $top] getRoutingLevel]
    set grid [$block getGCellGrid]
    set step_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set step_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
    set die [$block getDieArea]
    set widened 0
    foreach net $nets {
        set boxes {}
        set changed 0
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            set box [$guide getBox]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set level [$layer getRoutingLevel]
            if {$level >= $low && $level <= $high} {
                if {[$layer getDirection] eq "VERTICAL"} {
                    set x0 [expr {max([$die xMin], $x0 - $step_x)}]
                    set x1 [expr {min([$die xMax], $x1 + $step_x)}]
                } else {
                    set y0 [expr {max([$die yMin], $y0 - $step_y)}]
                    set y1 [expr {min([$die yMax], $y1 + $step_y)}]
                }
                incr widened
                set changed 1
            }
            lappend boxes [list $layer $x0 $y0 $x1 $y1]
        }
        if {!$changed} {
            continue
        }
        $net clearGuides
        foreach entry $boxes {
            lassign $entry layer x0 y0 x1 y1
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
    }
    return $widened
}

# Indices of the gcells that the span from low to high (exclusive) covers,
# on a grid given by its lines
proc gcell_span {lines low high} {
    set first [gcell_index $lines $low]
    set last [gcell_index $lines [expr {max($low, $high - 1)}]]
    set indices {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend indices $index
    }
    return $indices
}

proc gcell_index {lines value} {
    set low 0
    set high [expr {[llength $lines] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $lines $middle] <= $value} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}

proc gcell_box {lines_x lines_y die i j} {
    set x1 [expr {$i + 1 < [llength $lines_x] ? [lindex $lines_x [expr {$i + 1}]] : [$die xMax]}]
    set y1 [expr {$j + 1 < [llength $lines_y] ? [lindex $lines_y [expr {$j + 1}]] : [$die yMax]}]
    return [list [lindex $lines_x $i] [lindex $lines_y $j] $x1 $y1]
}
