source flow/settings.tcl
load_stage 2_scan
set block [ord::get_db_block]

# AREA
# Utilization is standard-cell plus macro area over core area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# Two to one, long axis west to east, on the row and site grid.
set row_height 0.27
set site_width 0.054
lassign $core_size core_width core_height
set core_height [expr {$row_height * round($core_height / $row_height)}]
set core_width [expr {$site_width * round($core_width / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# TRACKS
source $platform_dir/openRoad/make_tracks.tcl
source flow/rules.tcl

puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $stage_dir/3_floorplan.odb
