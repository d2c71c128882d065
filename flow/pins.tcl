source flow/settings.tcl
load_stage 4_macros
source flow/rules.tcl
set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc ports {pattern} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    return $names
}

# EDGES
set die [$block getDieArea]
set die_width [microns [$die dx]]
set middle [expr {$die_width / 2}]
set field_y0 1e9
set field_y1 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set field_y0 [expr {min($field_y0, [microns [[$inst getBBox] yMin]])}]
        set field_y1 [expr {max($field_y1, [microns [[$inst getBBox] yMax]])}]
    }
}

# NORTH
# Streams over the centre, where the ingress and egress sit, with the core
# clock and reset between them.
set_io_pin_constraint -pin_names [concat [ports clk] [ports rst_n]] \
    -region top:[expr {$middle - 4}]-[expr {$middle + 4}]
set_io_pin_constraint -pin_names [ports cmd_*] -region top:[expr {$middle - 80}]-[expr {$middle - 6}]
set_io_pin_constraint -pin_names [ports prs_*] -region top:[expr {$middle + 6}]-[expr {$middle + 80}]

# SOUTH
# AXI4-Lite with its clock and reset in the centre, scan beside it.
set_io_pin_constraint -pin_names [concat [ports ctl_clk] [ports ctl_rst_n] [ports axi_*]] \
    -region bottom:[expr {$middle - 50}]-[expr {$middle + 50}]
set_io_pin_constraint -pin_names [ports scan_*] -region bottom:[expr {$middle + 55}]-[expr {$middle + 75}]

# FABRIC
# On M6, the west-east layer over the banks, each bit on its own track.
foreach side {west east} bus {fab_in fab_out} x [list 0 [microns [$die dx]]] {
    set bits [lsort -dictionary [ports $bus*]]
    foreach bit $bits y [fabric_bit_tracks $block [llength $bits]] {
        place_pin -pin_name $bit -layer M6 -location [list $x $y] \
            -pin_size {0.128 0.032} -force_to_die_boundary
    }
}
set_io_pin_constraint -pin_names [ports fab_clk] -region left:$field_y0-$field_y1

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

write_db $stage_dir/5_pins.odb
