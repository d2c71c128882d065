source flow/settings.tcl
load_stage 8_place_detail
source flow/rules.tcl
source $platform_dir/setRC.tcl

# TRIAL GLOBAL ROUTE
# A floorplan is judged on the detailed placement, before the clock tree,
# with the layers and adjustments of the flow's own global route and without
# its extra passes against overflow, so that what is left shows where the
# floorplan falls short.
set_routing_layers -signal M2-M7 -clock $clock_trunk_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/8_route_trial_congestion.rpt -allow_congestion -verbose
