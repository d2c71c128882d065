source flow/settings.tcl
load_stage 7_stitch
source flow/rules.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use
read_sdc constraints/func.sdc

# scan_en is left free in the flow, so that its tree is buffered and the
# shift paths get repaired with the functional ones.
unset_case_analysis [get_ports scan_en]

# With scan_en free, the chains' lockup latches join fab_clk to the core
# clocks. Those paths shift only in shift mode, at 10 ns, and the fabric
# clock is asynchronous in functional mode, so the flow does not time them.
set_clock_groups -asynchronous -group {clk ctl_clk} -group fab_clk

# ELECTRICAL REPAIR
# Slew, capacitance, fanout and long wires, on placement estimates.
# TIE FAN-OUT
# Synthesis shares each tie cell among many loads, and one TIEHIx1 drove a constant net to 272 loads, the command banks'
# write masks among them, with 7.476 ns of slew at SS (run lanes-3). Each
# load now gets a tie cell of its own beside it, before repair.
set tie_ports {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set tie_ports $master/[[$iterm getMTerm] getName] 1
            }
        }
    }
}
foreach port [dict keys $tie_ports] {
    repair_tie_fanout -separation 0.5 $port
}

estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Setup only, on placement estimates; hold waits for the clock trees.
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $stage_dir/8_place_detail.odb
