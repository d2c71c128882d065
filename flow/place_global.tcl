source flow/settings.tcl
load_stage 6_pdn
source flow/rules.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# PORT BUFFERS
# Before the constraints, so that scan_en is buffered like any other input.
buffer_ports -inputs -outputs

read_sdc constraints/func.sdc

# PLACEMENT
global_placement -density $place_density -routability_driven -timing_driven

write_db $stage_dir/7_place_global.odb
