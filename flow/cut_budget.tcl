source flow/settings.tcl
# The floorplan's budget is read before placement; on a placed stage the
# cells count where they stand.
set stage [expr {[info exists ::env(CUT_STAGE)] ? $::env(CUT_STAGE) : "5_pins"}]
# A smaller share, for the check's negative case
if {[info exists ::env(CUT_SHARE)]} {
    set cut_share $::env(CUT_SHARE)
}
load_stage $stage
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc centre_x {box} {
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# PLANNED POSITIONS
# Before placement a cell counts at the place that the floorplan gives its
# unit: a bank wrapper at its bank's pin edge, lane i at the middle of the
# west lane area for even i and of the east one for odd i, the fabric stages
# where they are fixed, and every other unit in the middle of the front end.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set middle [expr {($core_x0 + $core_x1) / 2}]

set macros {}
set pin_edge {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        regexp {^(gen_[a-z]+_bank\[[0-9]+\])} [plain_name $inst] -> wrapper
        set box [$inst getBBox]
        set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
        dict set pin_edge $wrapper [microns $edge]
    }
}
set field_x0 [tcl::mathfunc::min {*}[lmap inst $macros {microns [[$inst getBBox] xMin]}]]
set field_x1 [tcl::mathfunc::max {*}[lmap inst $macros {microns [[$inst getBBox] xMax]}]]
set lane_x [list [expr {($core_x0 + $field_x0) / 2}] [expr {($field_x1 + $core_x1) / 2}]]

proc unit_of {inst} {
    set name [plain_name $inst]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {PLACED FIRM LOCKED}} {
        return fixed
    }
    if {[regexp {^(gen_[a-z]+_bank\[[0-9]+\]|gen_lane\[[0-9]+\]|u_[a-z0-9_]+)} $name -> unit]} {
        return $unit
    }
    return ""
}

proc unit_x {unit inst} {
    global pin_edge lane_x middle
    if {$unit eq "fixed"} {
        return [centre_x [$inst getBBox]]
    }
    if {[dict exists $pin_edge $unit]} {
        return [dict get $pin_edge $unit]
    }
    if {[regexp {^gen_lane\[([0-9]+)\]} $unit -> lane]} {
        return [lindex $lane_x [expr {$lane % 2}]]
    }
    return $middle
}

# Synthesis names only the registers after their unit, so each unnamed
# gate joins the unit that most of its neighbours belong to, pass by pass,
# outwards from the registers. Nets with more than 32 pins (clock, reset,
# scan enable) join no cells.
set units {}
set unnamed {}
foreach inst [$block getInsts] {
    set unit [unit_of $inst]
    if {$unit eq ""} {
        lappend unnamed $inst
    } else {
        dict set units $inst $unit
    }
}

proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
            continue
        }
        foreach other [$net getITerms] {
            lappend found [$other getInst]
        }
    }
    return $found
}

while {[llength $unnamed]} {
    set left {}
    set found {}
    foreach inst $unnamed {
        set votes {}
        foreach other [neighbours $inst] {
            if {[dict exists $units $other] && [dict get $units $other] ne "fixed"} {
                dict incr votes [dict get $units $other]
            }
        }
        if {[dict size $votes]} {
            dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        } else {
            lappend left $inst
        }
    }
    if {![dict size $found]} {
        foreach inst $left {
            dict set units $inst top
        }
        break
    }
    set units [dict merge $units $found]
    set unnamed $left
}

set planned {}
dict for {inst unit} $units {
    dict set planned $inst [unit_x $unit $inst]
}

# NET SPANS
# Each signal net counts once at every cut between its westmost and
# eastmost ends. The fabric bits have tracks of their own and are left out.
set spans {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set fabric 0
    foreach iterm [$net getITerms] {
        if {[string match u_fab_stage* [plain_name [$iterm getInst]]]} {
            set fabric 1
        }
    }
    if {$fabric} {
        continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend xs [centre_x [$iterm getBBox]]
        } else {
            lappend xs [dict get $planned $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend xs [centre_x [$bterm getBBox]]
    }
    if {[llength $xs] > 1} {
        lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
}

# FREE TRACKS
# West-east tracks on M4 and M6 across a cut, with the reserved M6 tracks
# already out of the grid and the fabric bits' own M6 tracks left out. Over
# a bank only M6 is open. M2 carries the cells' own wiring and is not
# counted.
proc track_ys {layer} {
    global block tech
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set ys {}
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
        lassign [$grid getGridPatternY $index] origin lines step
        for {set line 0} {$line < $lines} {incr line} {
            lappend ys [microns [expr {$origin + $line * $step}]]
        }
    }
    return $ys
}
set m4_tracks [track_ys M4]
set m6_tracks [track_ys M6]
set fabric_ys [fabric_bit_tracks $block 256]

proc count_between {values y0 y1} {
    set count 0
    foreach value $values {
        if {$value >= $y0 && $value <= $y1} {
            incr count
        }
    }
    return $count
}

proc free_tracks {x} {
    global macros m4_tracks m6_tracks fabric_ys core_y0 core_y1
    set blocked {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[microns [$box xMin]] <= $x && [microns [$box xMax]] >= $x} {
            lappend blocked [list [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    set m4 [llength $m4_tracks]
    set m6 [expr {[llength $m6_tracks] - [llength $fabric_ys]}]
    foreach span $blocked {
        set m4 [expr {$m4 - [count_between $m4_tracks {*}$span]}]
    }
    return [list $m4 $m6]
}

# CUTS
# One cut through the middle of every column, and one in the front end
# beside each of the two innermost columns.
set cuts {}
foreach inst $macros {
    lappend cuts [format %.2f [centre_x [$inst getBBox]]]
}
set cuts [lsort -real -unique $cuts]
foreach cut $cuts {
    if {$cut < $middle} {
        set west_inner $cut
    } elseif {![info exists east_inner]} {
        set east_inner $cut
    }
}
set cuts [lsort -real [concat $cuts [format %.2f [expr {$west_inner + 6}]] [format %.2f [expr {$east_inner - 6}]]]]

set worst 0.0
puts [format "%8s %7s %6s %6s %6s %6s" cut_um nets M4 M6 free use]
foreach cut $cuts {
    set nets 0
    foreach span $spans {
        if {[lindex $span 0] < $cut && [lindex $span 1] > $cut} {
            incr nets
        }
    }
    lassign [free_tracks $cut] m4 m6
    set use [expr {double($nets) / ($m4 + $m6)}]
    set worst [expr {max($worst, $use)}]
    puts [format "%8.2f %7d %6d %6d %6d %5.1f%%" $cut $nets $m4 $m6 [expr {$m4 + $m6}] [expr {100 * $use}]]
}
puts [format "worst cut uses %.1f%% of its free west-east tracks, %.0f%% allowed" [expr {100 * $worst}] [expr {100 * $cut_share}]]
# The budget binds the floorplan. Once placed, cells of the front end and
# the lanes also spread over the open middle of the columns, and those
# figures are reported for global route to judge.
if {$worst > $cut_share && $stage eq "5_pins"} {
    error "a cut needs more than its share of the free tracks"
}
