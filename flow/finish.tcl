source flow/settings.tcl
load_stage 14_eco

# SUPPLIES
# Cells added since the power grid (tree, repair, fill) get their pins tied.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $stage_dir/final.odb

# DEF FOR STREAMING
write_def $stage_dir/final.def
