# The session of an ECO round's repair and of each of its route attempts:
# the database eco_input with the slow and fast corners, the product's
# rules, the func constraints as the flow's stages read them, and the
# report of its timing.
source flow/settings.tcl
source flow/corners.tcl
load_stage_corners $eco_input {SS FF}
source flow/rules.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
# The fabric clock is asynchronous to the others here, between registers.
set_false_path -from [get_clocks {clk ctl_clk}] -to [get_clocks fab_clk]
set_false_path -from [get_clocks fab_clk] -to [all_registers -clock [get_clocks {clk ctl_clk}]]
# Shift mode times the scan outputs' hold against clk's mean arrival, with
# every clock in phase, and func mode has no hold check on them. The ECO's
# sessions take shift mode's budget, so that its hold repair meets it: in
# run lanes-5 chain 5, which ends on a fabric flop, missed it by 60.6 ps at
# SS, the fabric clock arriving about 170 ps before the core clock's mean.
# Between registers the fabric clock stays asynchronous, as above.
unset_path_exceptions -hold -to [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]
source flow/hold_pins.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock $clock_trunk_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc report_eco {label} {
    foreach corner {SS FF} {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -corner $corner -sort_by_slack]
            set slack [expr {[llength $paths] ? [format "%.1f" [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
            puts "$label: $corner [expr {$side eq {max} ? {setup} : {hold}}] worst $slack ps"
        }
    }
    report_tns -digits 1
    puts "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
    report_check_types -max_slew -max_capacitance
}
