source flow/settings.tcl
load_stage 8_place_detail
source $platform_dir/setRC.tcl
read_sdc constraints/func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set report $stage_dir/report_placed.txt
set out [open $report w]

# AREA
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $out [format "cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# TIMING
# SS 0.63 V 100 C, ideal clocks, with the derates and uncertainty of the SDC.
# A path found is gone at the next search, so each slack is taken at once.
proc worst_slack_ps {clock side} {
    set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        return nan
    }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

foreach clock {clk ctl_clk fab_clk} {
    puts $out [format "%-8s setup slack %8.1f ps, hold slack %8.1f ps" $clock \
        [worst_slack_ps $clock max] [worst_slack_ps $clock min]]
}
puts $out [format "setup TNS %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $out [format "setup violations %d" [sta::endpoint_violation_count max]]

# CONGESTION
# A global route estimate; the reserved M6 and M7 tracks are already out of
# the track grid. Its table is in the stage log; the report file lists the
# congested routing cells, and is written only when there are some.
set congestion $stage_dir/congestion.rpt
file delete -force $congestion
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -verbose -congestion_report_file $congestion
set congested 0
if {[file exists $congestion]} {
    set congested [llength [regexp -all -inline {<marker} [read [open $congestion]]]]
}
puts $out "congested routing cells $congested"
close $out

foreach clock {clk ctl_clk fab_clk} {
    report_checks -path_group $clock -path_delay max -digits 1 -fields {fanout cap slew} >> $report
}
puts [read [open $report]]
