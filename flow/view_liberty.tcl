source flow/settings.tcl
source flow/corners.tcl
set corner $::env(CORNER)
load_stage_corners final $corner
set view_dir $build/views

# TIMING MODEL
# One corner in the session, since with several the fast view took the
# slow clock-to-output.
read_spef $view_dir/${top}_$corner.spef
source flow/no_drivers.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
