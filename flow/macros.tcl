source flow/settings.tcl
load_stage 3_floorplan
source flow/rules.tcl
set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# BANKS
# Each macro is found by the wrapper that holds it, as the top names them.
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {^gen_([a-z]+)_bank\[([0-9]+)\]\.u_[a-z]+_bank\.u_macro$} [plain_name $inst] -> kind index]} {
        error "macro [plain_name $inst] is not in a bank wrapper"
    }
    dict set banks "$kind $index" $inst
}
if {[dict size $banks] != 20} {
    error "expected 20 banks, found [dict size $banks]"
}

proc bank {kind index} {
    global banks
    return [dict get $banks "$kind $index"]
}

# FIELD
# The banks stand in columns on both sides of the front end, which holds the
# load, store, conductance and compliance units. Each column holds two
# banks, one against the south edge of the core and one against the north
# edge, so the middle of every column stays open to logic rows and to
# west-east wiring on M2, M4 and M6. The banks of a group face each other
# across one gap, which holds their read registers and the group's read
# lanes, so that only the lanes' 32-bit words go on to the front end. The
# solver lanes, whose ports are narrow, take the rest of the core towards
# the west and east edges.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set middle [expr {$core_x0 + $core_width / 2}]

proc column_width {column} {
    global site_width
    set width 0.0
    foreach {kind index} [lindex $column 1] {
        set width [expr {max($width, [microns [[[bank $kind $index] getMaster] getWidth]])}]
    }
    return [expr {$site_width * ceil($width / $site_width)}]
}

proc place_column {column x orientation} {
    global core_y0 core_y1 row_height
    lassign [lindex $column 1] south_kind south_index north_kind north_index
    set south [bank $south_kind $south_index]
    set north [bank $north_kind $north_index]
    set north_y [expr {$core_y1 - [microns [[$north getMaster] getHeight]]}]
    set north_y [expr {$core_y0 + $row_height * floor(($north_y - $core_y0) / $row_height)}]
    foreach inst [list $south $north] y [list $core_y0 $north_y] {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
    }
}

# The gap outside a column is shared when that column's pins face outwards
# and the next column's face inwards.
proc gap_after {columns index} {
    global column_gap shared_gap
    set next [lindex $columns [expr {$index + 1}]]
    if {[lindex $columns $index 0] eq "out" && $next ne "" && [lindex $next 0] eq "in"} {
        return $shared_gap
    }
    return $column_gap
}

# COLUMNS
# The kit's banks have their pins on the west edge (R0). A west column whose
# pins face the front end, or an east one whose pins face away from it, is
# mirrored. The gaps near one and two thirds of the width also take the
# fabric stages.
set gaps {}
set x [expr {$site_width * round(($middle - $front_end_width / 2) / $site_width)}]
foreach column $west_columns index [lsearch -all $west_columns *] {
    set x [expr {$x - [column_width $column]}]
    place_column $column $x [expr {[lindex $column 0] eq "in" ? "MY" : "R0"}]
    set gap [gap_after $west_columns $index]
    set gap [expr {$site_width * round($gap / $site_width)}]
    lappend gaps [list [expr {$x - $gap}] $x]
    set x [expr {$x - $gap}]
}
set west_end $x

set x [expr {$site_width * round(($middle + $front_end_width / 2) / $site_width)}]
foreach column $east_columns index [lsearch -all $east_columns *] {
    place_column $column $x [expr {[lindex $column 0] eq "in" ? "R0" : "MY"}]
    set x [expr {$x + [column_width $column]}]
    set gap [gap_after $east_columns $index]
    set gap [expr {$site_width * round($gap / $site_width)}]
    lappend gaps [list $x [expr {$x + $gap}]]
    set x [expr {$x + $gap}]
}
set east_end $x
puts [format "bank field %.2f to %.2f um, front end %.2f um wide, lanes %.2f um west and %.2f um east" \
    $west_end $east_end $front_end_width [expr {$west_end - $core_x0}] [expr {$core_x1 - $east_end}]]

# KEEP-OUTS
# A hard blockage over each bank and its halo keeps cells off its pin edge.
foreach inst [dict values $banks] {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ROWS AND TAPS
# Rows are cut around the banks with their halo before the taps go in.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# FABRIC FENCES
# Each fabric stage is fenced in the gap between columns nearest one and two
# thirds of the width. Its registers stand at the gap's west edge, each in
# the row of its bit's track, so that the bus crosses in straight lines.
# Packed into a 15.6 by 6.8 um block in the middle of the band of an earlier
# floorplan, the 512 nets of a stage
# could not reach their pins, and detailed routing met 116,000 violations
# there. The placer does not handle fences here (GPL-0302), so the registers
# are placed by script and stay fixed while the rest is placed around them.
proc bit_index {inst} {
    regexp {\[([0-9]+)\]} [plain_name $inst] -> index
    return $index
}

set fixed_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed_cells [list [$box yMin] [$box xMin] [$box xMax]]
    }
}

proc row_slots {row x0 x1} {
    global fixed_cells
    set y [[$row getBBox] yMin]
    set taken {}
    foreach cell $fixed_cells {
        lassign $cell cell_y cell_x0 cell_x1
        if {$cell_y == $y && $cell_x1 > $x0 && $cell_x0 < $x1} {
            lappend taken [list $cell_x0 $cell_x1]
        }
    }
    return [lsort -integer -index 0 $taken]
}

# The westmost site in a row where a cell with a free site on each side fits
proc first_slot {row x0 x1 width} {
    global site_dbu
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
        return ""
    }
    set x [expr {[$box xMin] + $site_dbu * int(ceil(max(0, $x0 - [$box xMin]) / double($site_dbu)))}]
    set end [expr {min($x1, [$box xMax])}]
    foreach taken [concat [row_slots $row $x0 $x1] [list [list $end $end]]] {
        if {$x + $width <= [lindex $taken 0]} {
            return [expr {$x + $site_dbu}]
        }
        set x [expr {max($x, [lindex $taken 1])}]
    }
    return ""
}

set fence_rows [$block getRows]

set site_dbu [ord::microns_to_dbu $site_width]
foreach stage {u_fab_stage1 u_fab_stage2} fraction {1 2} {
    set target [expr {$core_x0 + $core_width * $fraction / 3.0}]
    set nearest [lindex [lsort -real -index 0 [lmap gap $gaps {
        list [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2 - $target)}] {*}$gap
    }]] 0]
    set x0 [ord::microns_to_dbu [expr {[lindex $nearest 1] + $macro_halo}]]
    set x1 [ord::microns_to_dbu [expr {[lindex $nearest 2] - $macro_halo}]]

    set registers {}
    foreach inst [$block getInsts] {
        if {[string match "$stage.*" [plain_name $inst]]} {
            lappend registers [list [bit_index $inst] $inst]
        }
    }
    set registers [lmap entry [lsort -integer -index 0 $registers] {lindex $entry 1}]

    # Each register goes to the nearest row to its track with room for it.
    set region [odb::dbRegion_create $block $stage]
    $region setRegionType EXCLUSIVE
    set fence_x1 $x0
    set fence_y0 ""
    set fence_y1 ""
    foreach inst $registers y [fabric_bit_tracks $block [llength $registers]] {
        set track [ord::microns_to_dbu $y]
        set width [expr {[[$inst getMaster] getWidth] + 2 * $site_dbu}]
        set rows [lsort -integer -index 0 [lmap row $fence_rows {
            set box [$row getBBox]
            list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $track)}] $row
        }]]
        set x ""
        foreach entry $rows {
            set row [lindex $entry 1]
            set x [first_slot $row $x0 $x1 $width]
            if {$x ne ""} {
                break
            }
        }
        if {$x eq ""} {
            error "$stage: no site in the gap for [plain_name $inst]"
        }
        set row_y [[$row getBBox] yMin]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        $region addInst $inst
        # Neighbours in a row keep their padding apart, two sites in all
        set cell_x1 [expr {$x + [[$inst getMaster] getWidth]}]
        lappend fixed_cells [list $row_y $x [expr {$cell_x1 + $site_dbu}]]
        set fence_x1 [expr {max($fence_x1, $cell_x1 + $site_dbu)}]
        set fence_y0 [expr {$fence_y0 eq "" ? $row_y : min($fence_y0, $row_y)}]
        set fence_y1 [expr {$fence_y1 eq "" ? $row_y : max($fence_y1, $row_y)}]
    }
    set fence_y1 [expr {$fence_y1 + [ord::microns_to_dbu $row_height]}]
    odb::dbBox_create $region $x0 $fence_y0 $fence_x1 $fence_y1
    puts [format "%s: %d registers fenced at x %.2f to %.2f um, y %.2f to %.2f um" $stage [llength $registers] \
        [microns $x0] [microns $fence_x1] [microns $fence_y0] [microns $fence_y1]]
}

write_db $stage_dir/4_macros.odb
