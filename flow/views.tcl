source flow/settings.tcl
load_stage final
set view_dir $build/views
file mkdir $view_dir

# NETLIST
# Taps, filler and decap cells have no Liberty view and are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $view_dir/$top.v

# PARASITICS
# The kit's extraction rules hold one model, so every corner's SPEF carries
# the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
    file delete -force $view_dir/${top}_$corner.spef
    write_spef $view_dir/${top}_$corner.spef
    if {![file exists $view_dir/${top}_$corner.spef]} {
        error "no parasitics written for $corner"
    }
}

# CONSTRAINTS
# The functional SDC as timed on the routed tile, without the port drivers,
# as the Liberty views are written.
read_spef $view_dir/${top}_SS.spef
source flow/no_drivers.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
write_sdc -no_timestamp $view_dir/$top.sdc

# ABSTRACT
# Written last, since make takes it as the mark of the whole session.
# The obstructions follow the tile's own shapes rather than covering whole
# layers, so that the reserved M6 and M7 tracks stay open to chip routing.
write_abstract_lef $view_dir/$top.lef

