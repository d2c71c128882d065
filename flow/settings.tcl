# PATHS
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set stage_dir $build/flow
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set top hms_tile

# CELLS
# The first threshold flavour gives the flops and the clock buffers.
set vt_flavours {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* *DH* *DLL*}
set macro_names {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t

proc corner_libs {corner} {
    global lib_dir vt_flavours macro_names
    set files {}
    foreach vt $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
        }
        lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    foreach name $macro_names {
        lappend files $lib_dir/$name.lib
    }
    return $files
}

proc kit_lefs {} {
    global platform_dir vt_flavours vt_tags macro_names
    set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt $vt_flavours {
        lappend files $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
    }
    foreach name $macro_names {
        lappend files $platform_dir/lef/$name.lef
    }
    return $files
}

# SYNTHESIS
# ABC aims below the core period so that placement and the tree have room.
set abc_delay_ps 850
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# FLOORPLAN
# The core that the frozen netlist filled to 52% at the start, which every
# later netlist keeps. Run lanes-4 sized its core from its own netlist, and
# its die of 52,311 um2 broke the outline's 52,140.
set core_size {316.44 158.22}
set start_utilization 0.52
set aspect_ratio 2.0
set core_margin 2.16

# MACROS
# Columns from the front end outwards, each a south and a north bank with
# its pins towards the front end (in) or away from it (out). The state banks
# of a side face each other, and so do its parameter banks, with the
# compliance banks under them.
set west_columns {
    {out {state 0 state 1}}
    {in {state 2 state 3}}
    {in {cmd 0 cmd 1}}
    {out {cmp 0 prm 0}}
    {in {cmp 1 prm 1}}
}
set east_columns {
    {out {state 4 state 5}}
    {in {state 6 state 7}}
    {in {cmd 2 cmd 3}}
    {out {cmp 2 prm 2}}
    {in {cmp 3 prm 3}}
}
set front_end_width 70.0
# A gap holds at least one M5 strap pitch (5.376 um) between the halos, so
# that a strap of the grid falls in it. In narrower gaps the grid generator
# added straps of its own between the banks, off the reserved-track pattern.
set column_gap 7.5
# Two banks' read registers and their group's read lanes
set shared_gap 12.0
# Share of a cut's free west-east tracks that the nets across it may take,
# so that the cells' own wiring keeps the rest. On the placement of run
# release-5 the worst cut took 81.3%, and global route left 1,865 overflows
# on M6 there.
set cut_share 0.5
set macro_halo 1.0

# RULES
set reserved_every 4
set trunk_layers {M5 M7}

# PLACEMENT
# Cells with their padding filled 42.6% of the free core after detailed
# placement (run release-5), and the tree and repairs add about a tenth.
# At 0.62 the placer packed the logic into the middle 70% of the width.
set place_density 0.50

# CLOCK TREE
# Wire RC of the tree's trunk nets and of its leaf nets, each the average of
# the layers that those nets are routed on.
set clock_trunk_rc_layers {M5 M6 M7}
set clock_leaf_rc_layers {M2 M3}
# Widest spread of clk arrivals at SS on the clock routes once the early
# branches are delayed, which leaves the rest of the 80 ps to the signal
# routing around the tree.
set clock_trim_window_ps 50.0
set clock_trim_rounds 3
# Hold margin of the tree stage's repair. At 15 ps it found 13,929
# endpoints, nearly every scan input among them, and inserted 13,681 hold
# buffers (run lanes-4, stopped), against 12 at 5 ps. The routed misses are
# left to the ECO stage.
set tree_hold_margin_ps 5
# Clock pin slew on the clock routes above which the pin's driver takes the
# next drive, below the specification's 60 ps for what the signal routing
# around the tree adds.
set tree_clock_slew_ps 50

# Trunk and leaf nets of the clock network, traced from the clock ports
# through buffers, inverters and clock gates. A leaf net drives only register
# and macro clock pins; every other net of the network is a trunk net.
proc clock_network_nets {block} {
    set repeaters {}
    foreach lib_cell [get_lib_cells *] {
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            dict set repeaters [get_name $lib_cell] 1
        }
    }
    set queue {}
    foreach port {clk ctl_clk fab_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    set seen {}
    set trunks {}
    set leaves {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        set trunk 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[dict exists $repeaters [$master getName]] || ([string match ICG* [$master getName]] && $pin eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                        set trunk 1
                    }
                }
            } elseif {![$master isBlock] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                set trunk 1
            }
        }
        if {$trunk} {
            lappend trunks $net
        } else {
            lappend leaves $net
        }
    }
    return [list $trunks $leaves]
}

# Names of database nets as the timer's commands take them
proc net_names {nets} {
    return [lmap net $nets {string map {\\ {}} [$net getName]}]
}

# Spread and latency of each clock at each corner loaded, and the worst
# clock pin slew against the specification's 60 ps
proc report_clock_tree {label} {
    dict for {clock pins} [::clock_arrival::latencies {}] {
        foreach corner [get_scenes] {
            set times [lmap {pin corners} $pins {expr {[dict get $corners $corner] * 1e12}}]
            puts [format "%s: %-8s %-3s spread %5.1f ps, latency %.1f to %.1f ps" $label $clock $corner \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
    set worst_slew 0.0
    set slow_pins 0
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        set worst_slew [expr {max($worst_slew, $slew)}]
        if {$slew > 60.0} {
            puts [format "%s: %s slew %.1f ps" $label [get_full_name $pin] $slew]
            incr slow_pins
        }
    }
    puts [format "%s: clock pin slew worst %.1f ps, %d pins over 60 ps" $label $worst_slew $slow_pins]
}

# ROUTING
# Global router's share of tracks held back, by layer (see route_global.tcl).
# M6 and M7 keep every track that the reserved ones leave: the kit's 0.25 on
# them left most of the overflow of run release-3 on M6.
set layer_adjustments {M2-M5 0.25}
# Bound of hold repair on global-route parasitics, in buffers per hundred
# cells; 0 leaves hold to the tree stage's repair. On the star band, where
# the clock leaf nets detoured around the overflow, repair stood still at
# -4.2 ns TNS after about 3,300 iterations and 77 minutes (run release-5).
# On the read lanes it took TNS from -4.1 ns to one scan input left at
# -3.0 ps with about 620 buffers, then went on adding a buffer an iteration
# at that input, past 1,400 buffers, and neither an iteration bound of 500
# nor a buffer bound of 0.8 per hundred cells stopped it (run lanes-1).
set route_hold_buffer_percent 0
# Setup margin of repair on global-route parasitics: the routed tile read
# 36 ps worse at SS on its own extraction than on global routes (run
# lanes-3).
set route_setup_margin_ps 15
# Delay cell for a hold endpoint that repair leaves.
set hold_pin_cell HB1xp67_ASAP7_75t_R
# Passes of the detailed router: its full schedule, which ends early once a
# pass leaves no violation. One pass of the star floorplan's tile took 38
# minutes on twelve threads and left 91,472 violations (run release-5).
set droute_passes 64
# Extra passes of the global router against overflow; each took about two
# minutes on the full tile.
set congestion_passes 10

# ECO
# Repair on the routed tile's extracted parasitics. Hold repair has its own
# margin against the router's changes, and a bound in buffers per hundred
# cells. With 0 the routed database passes on unchanged.
set eco_repair 1
set eco_hold_margin_ps 5
set eco_hold_buffer_percent 2
# Setup margin of the ECO's setup repair, and the setup slack that its hold
# repair leaves. In run lanes-6 the last round met setup at +3.1 ps on its
# own extraction, and sign-off read -1.9 ps on one input path (prs_ready
# into the pressure egress count), behind a 139 ps hold cell that the hold
# repair had put there.
set eco_setup_margin_ps 10
# Distance from a changed cell within which the other cells' nets are
# routed again (eco.tcl, NEIGHBOURS), or -1 for none. At 1 um the trial on
# run lanes-3 routed 19,438 nets again in place of 3,309, and the router's
# first pass reached 51,567 violations, as many as a route from scratch.
set eco_neighbour_um -1
# Route attempts of an ECO round, each in a session of its own, after the
# nets of the pins that the earlier ones found without access point
# (DRT-1231) have lost their wires. Runs eco-1 and lanes-4 met one such pin
# in each of their first two attempts.
set eco_route_attempts 8
# Clock pin slew above which the pin's driver is resized, below the
# specification's 60 ps for the extraction's differences.
set eco_clock_slew_ps 56
# Window of the ECO's clock latency trim at SS, below the specification's
# 80 ps of skew for what the ECO's route adds.
set eco_clock_trim_window_ps 65
# Rounds that edit the clock (latency trim and clock-driver resize); the
# others repair the data paths alone, against the clock as routed. In run
# lanes-5 the second round trimmed and resized the clock as well and
# repaired the data against the estimates of those edits: after its route
# the worst setup path's launch clock came 24.4 ps later, through the
# round's trim buffer at the root of the register branch, and a lane
# register-file leaf net, not among the nets routed again, went from 68 um
# on M2 to M4 to 154 um up to M7 (46.3 ps at FF to its flop, 5.8 ps
# estimated), the worst hold miss.
set eco_clock_rounds {12_eco}
# Slew margin of the ECO's design repair, in percent of the limit. The
# repair estimates a net from placement, and 51 pins stayed over the limit
# after the ECO of run lanes-4, whose worst driver, a BUFx2 to four
# state-bank write masks 125 um apart, read 364.8 ps extracted and 300.4 ps
# on the estimate. The margin takes in that 18% difference.
set eco_slew_margin_pct 20
# Radius of the load groups that the ECO's slew split gives a buffer each,
# in um. In run lanes-6's first round a BUFx24, the largest buffer, read
# 376 ps at the far loads of a 21-load select net in lane 0's register
# file, 240 um of wire over 34 by 47 um, about the same at FF: the wire's
# RC, which no drive mends. A flop's output to four loads beside the
# parameter bank's lower edge read 354 ps on a 150 um detour around the
# bank, and flops take no stronger cell.
set eco_split_radius_um 10

# FABRIC
# Each fabric bit keeps one M6 track across the tile, south to north in bit
# order and spread over the height of the bank field. The pins and both
# stage registers of the bit sit on that track, so that every segment runs
# straight.
proc fabric_bit_tracks {block count} {
    set field_y0 1e9
    set field_y1 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set field_y0 [expr {min($field_y0, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
            set field_y1 [expr {max($field_y1, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
        }
    }
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M6]]
    set tracks {}
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
        lassign [$grid getGridPatternY $index] origin lines step
        for {set line 0} {$line < $lines} {incr line} {
            set y [ord::dbu_to_microns [expr {$origin + $line * $step}]]
            if {$y > $field_y0 && $y < $field_y1} {
                lappend tracks $y
            }
        }
    }
    set tracks [lsort -real $tracks]
    set every [expr {[llength $tracks] / $count}]
    set first [expr {([llength $tracks] - $every * $count) / 2}]
    set bit_tracks {}
    for {set bit 0} {$bit < $count} {incr bit} {
        lappend bit_tracks [lindex $tracks [expr {$first + $bit * $every}]]
    }
    return $bit_tracks
}

# SESSIONS
proc read_libraries {} {
    # Output pins with timing groups in the kit's Liberty
    suppress_message STA 1212
    foreach lib [corner_libs SS] {
        read_liberty $lib
    }
}

proc load_stage {name} {
    global stage_dir
    read_libraries
    read_db $stage_dir/$name.odb
}
