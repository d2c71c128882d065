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

proc column_width {column} {
    return [microns [[[bank {*}[lrange $column 0 1]] getMaster] getWidth]]
}

# BAND
# One band of banks across the middle of the core, as tall as a parameter
# bank, with logic rows north and south of it.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set band_y0 [expr {$core_y0 + $row_height * round(($core_height - $band_height) / 2 / $row_height)}]
set band_y1 [expr {$band_y0 + $band_height}]

# COLUMNS
# A column is one bank or a stacked pair, from the band's south edge up.
# Columns stand in back-to-back pairs: the west column as drawn, with its
# pins on its west edge, and the east one mirrored, so that each channel
# between pairs is faced by the pins of two columns. The parameter banks
# stand at both ends and the state banks face the front end in the centre.
set west_pairs {
    {{prm 0} {prm 1}}
    {{cmp 0 cmp 1} {cmd 0 cmd 1}}
    {{state 0 state 1} {state 2 state 3}}
}
set east_pairs {
    {{prm 3} {prm 2}}
    {{cmp 3 cmp 2} {cmd 3 cmd 2}}
    {{state 7 state 6} {state 5 state 4}}
}

proc place_column {column x orientation} {
    global band_y0
    set y $band_y0
    foreach {kind index} $column {
        set inst [bank $kind $index]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set y [expr {$y + [microns [[$inst getMaster] getHeight]]}]
    }
}

# West half from the west edge, east half from the east edge, each pair
# behind a channel; the channels are kept for the fabric fences.
# Width beyond the banks and the front end goes to the six channels evenly,
# which also keeps the fabric channels near thirds of the width.
set bank_width 0.0
foreach pair [concat $west_pairs $east_pairs] {
    foreach column $pair {
        set bank_width [expr {$bank_width + $site_width * ceil([column_width $column] / $site_width)}]
    }
}
set channel_width [expr {max($channel_width, ($core_width - $bank_width - $front_end_width) / 6)}]
set channel_width [expr {$site_width * floor($channel_width / $site_width)}]
set channels {}
set x [expr {$core_x0 + $channel_width}]
foreach pair $west_pairs {
    lassign $pair outer inner
    place_column $outer $x R0
    set x [expr {$x + $site_width * ceil([column_width $outer] / $site_width)}]
    place_column $inner $x MY
    set x [expr {$x + $site_width * ceil([column_width $inner] / $site_width)}]
    lappend channels [list $x [expr {$x + $channel_width}]]
    set x [expr {$x + $channel_width}]
}
set front_x0 [lindex $channels end 0]

set x [expr {$core_x1 - $channel_width}]
foreach pair $east_pairs {
    lassign $pair outer inner
    set x [expr {$x - $site_width * ceil([column_width $outer] / $site_width)}]
    place_column $outer $x MY
    set x [expr {$x - $site_width * ceil([column_width $inner] / $site_width)}]
    place_column $inner $x R0
    lappend channels [list [expr {$x - $channel_width}] $x]
    set x [expr {$x - $channel_width}]
}
set front_x1 [lindex $channels end 1]
set channels [lreplace $channels 2 2]
set channels [lreplace $channels end end]
puts [format "band %.2f to %.2f um, channels %.2f um, front end %.2f to %.2f um" $band_y0 $band_y1 $channel_width $front_x0 $front_x1]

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
# Each fabric stage is fenced in the channel nearest one and two thirds of
# the width. Its registers stand at the channel's west edge, each in the row
# of its bit's track, so that the bus crosses in straight lines. Packed into
# a 15.6 by 6.8 um block in the middle of the band, the 512 nets of a stage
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

set fence_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [ord::microns_to_dbu $band_y0] && [$box yMax] <= [ord::microns_to_dbu $band_y1]} {
        lappend fence_rows $row
    }
}

set site_dbu [ord::microns_to_dbu $site_width]
foreach stage {u_fab_stage1 u_fab_stage2} fraction {1 2} {
    set target [expr {$core_x0 + $core_width * $fraction / 3.0}]
    set nearest [lindex [lsort -real -index 0 [lmap channel $channels {
        list [expr {abs(([lindex $channel 0] + [lindex $channel 1]) / 2 - $target)}] {*}$channel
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
            error "$stage: no site in the channel for [plain_name $inst]"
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
