source flow/settings.tcl
load_stage 5_pins
source flow/rules.tcl
set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STRAP POSITIONS
# Straps and via landings stay off the reserved M6 and M7 tracks: an M5
# strap is centred between two reserved M7 tracks, where its stack lands on
# M7, and an M8 strap between two reserved M6 tracks, where the stack lands
# on M6. The M9 straps sit under the assumed bump columns.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set reserved_pitch [expr {$reserved_every * 0.064}]
set free_centre [expr {0.016 + ($reserved_every - 1) * 0.064 + $reserved_pitch / 2}]

# pdngen counts the offset to the centre of the first (power) strap.
proc offset_to {centre start pitch} {
    set offset [expr {$centre - $start}]
    return [expr {$offset - $pitch * floor($offset / $pitch)}]
}

set m5_width 0.12
set m5_pitch [expr {21 * $reserved_pitch}]
set m5_spacing [expr {$reserved_pitch - $m5_width}]
set m8_width 1.6
set m8_pitch [expr {42 * $reserved_pitch}]
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
set bump_pitch 50.0
set m9_width 1.6
set m9_pitch 25.0
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]

# GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset [offset_to $free_centre $core_x0 $m5_pitch] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset [offset_to $free_centre $core_y0 $m8_pitch] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset [offset_to [expr {$bump_pitch / 4}] $core_x0 $m9_pitch] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack from M5 to M8 is one cut tall, so that its M6 landing fits
# between reserved tracks. Cut pitches keep the V6 and V8 arrays legal.
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 2 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# BANKS
# M5 straps cross each bank's M4 supply stripes.
define_pdn_grid -name banks -macro -cells $macro_names -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# CHECKS
# Every supply pin must reach the grid.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $stage_dir/6_pdn.odb
