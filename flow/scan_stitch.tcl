source flow/settings.tcl
load_stage 7_place_global
source flow/rules.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port that a clock net comes from, through buffers, inverters and
# clock gates.
set clock_roots {}
proc clock_root {net} {
    global clock_roots
    if {[dict exists $clock_roots $net]} {
        return [dict get $clock_roots $net]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    set driver [driver_of $net]
    if {$root eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set root [clock_root [$input getNet]]
        }
    }
    dict set clock_roots $net $root
    return $root
}

# SCAN ENABLE
# scan_en and the buffers that it drives
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
    foreach iterm [[lindex $enable_nets $index] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            lappend enable_nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
set loose 0
set enabled 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
        continue
    }
    incr enabled
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || $net ni $enable_nets} {
        puts "SE not on scan_en: [plain_name $inst]"
        incr loose
    }
}
puts "scan enable: $enabled SE pins, $loose not on scan_en"
if {$loose} {
    error "scan flops or clock gates with SE off scan_en"
}

# FLOPS BY CLOCK TREE
# A tree is one clock port. Gated branches belong to the tree of their
# port, because the tree builder balances them with the free branches
# against the specification's core skew, and shift-mode hold between them
# is timed and repaired like any other path.
set flops {}
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        error "no clock port behind [plain_name $inst]"
    }
    lappend flops $inst
    dict set domain $inst $root
}
set flop_count [llength $flops]
set domain_sizes {}
foreach inst $flops {
    dict incr domain_sizes [dict get $domain $inst]
}
puts "scan flops: $flop_count ([join [lmap {name size} $domain_sizes {string cat "$name $size"}] {, }])"

# SYNCHRONIZERS
# A first stage is always followed by its own second stage, so that no chain
# ends on it and it feeds nothing but the next flop.
set sync_paths {
    u_core_reset_sync u_ctl_reset_sync u_core_reset_in_ctl u_ctl_reset_in_core
    u_host_port.u_req_sync u_axil_slave.u_ack_sync
}
set flop_by_name {}
foreach inst $flops {
    dict set flop_by_name [plain_name $inst] $inst
}
set flop_names [dict keys $flop_by_name]
set second_stage {}
set is_second {}
foreach path $sync_paths {
    set matches [lsearch -all -inline -glob $flop_names "${path}.stage\$*"]
    if {[llength $matches] != 1} {
        error "synchronizer $path: [llength $matches] first stages"
    }
    set first [dict get $flop_by_name [lindex $matches 0]]
    set nets [list [[$first findITerm QN] getNet]]
    set seconds {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "D"} {
                lappend seconds $inst
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $seconds] != 1} {
        error "synchronizer $path: [llength $seconds] second stages"
    }
    dict set second_stage $first [lindex $seconds 0]
    dict set is_second [lindex $seconds 0] 1
}

# UNITS
# One flop, or a synchronizer pair, placed at its first flop
set units {}
foreach inst $flops {
    if {[dict exists $is_second $inst]} {
        continue
    }
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
        lappend members [dict get $second_stage $inst]
    }
    lappend units [list {*}[centre_of $inst] [dict get $domain $inst] $members]
}

# STRIPS
# Eight strips from west to east, of equal count to within one flop. The
# small clock trees go whole to the strip that holds their middle, which
# keeps each to one chain and one lockup. The core clock's flops then fill
# the strips in order. A pair that would overrun a strip waits for the next
# one, and the next single flop fills the gap.
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
set cuts {}
set reserved {}
set strips {}
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    incr position [expr {$base + ($chain < $extra ? 1 : 0)}]
    lappend cuts [lindex $xs [expr {min($position, [llength $xs]) - 1}]]
    lappend reserved 0
    lappend strips {}
}
set main_tree [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_sizes] 0]
set main_units {}
set small_units {}
foreach unit [lsort -integer -index 0 $units] {
    if {[lindex $unit 2] eq $main_tree} {
        lappend main_units $unit
    } else {
        dict lappend small_units [lindex $unit 2] $unit
    }
}

# A small tree is split into groups where its flops lie 20 um apart or more
set gap [expr {20 * [$block getDbUnitsPerMicron]}]
set groups {}
dict for {tree tree_units} $small_units {
    set group {}
    foreach unit $tree_units {
        if {[llength $group] && [lindex $unit 0] - [lindex $group end 0] >= $gap} {
            lappend groups $group
            set group {}
        }
        lappend group $unit
    }
    lappend groups $group
}
foreach group $groups {
    set middle [lindex $group [expr {[llength $group] / 2}] 0]
    set chain 0
    while {$chain < $chain_count - 1 && $middle > [lindex $cuts $chain]} {
        incr chain
    }
    set size 0
    foreach unit $group {
        incr size [llength [lindex $unit 3]]
    }
    lset strips $chain [concat [lindex $strips $chain] $group]
    lset reserved $chain [expr {[lindex $reserved $chain] + $size}]
}

set next 0
set taken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {$base + ($chain < $extra ? 1 : 0) - [lindex $reserved $chain]}]
    if {$target < 0} {
        error "strip $chain: small clock trees exceed its length"
    }
    set strip [lindex $strips $chain]
    set size 0
    while {$size < $target} {
        while {[dict exists $taken $next]} {
            incr next
        }
        set pick $next
        while {$pick < [llength $main_units] && ([dict exists $taken $pick] || [llength [lindex $main_units $pick 3]] > $target - $size)} {
            incr pick
        }
        if {$pick >= [llength $main_units]} {
            error "strip $chain: no unit fits"
        }
        lappend strip [lindex $main_units $pick]
        incr size [llength [lindex $main_units $pick 3]]
        dict set taken $pick 1
    }
    lset strips $chain $strip
}
if {[dict size $taken] != [llength $main_units]} {
    error "[expr {[llength $main_units] - [dict size $taken]}] units left over after the strips"
}

# ORDER IN A STRIP
# Up the west half and down the east half in bands of eight rows, in a
# serpentine, so that a chain starts and ends at the south edge near the
# scan pins. Each clock tree is then one run of the chain, taken in the
# order in which the path meets it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {8 * $row_height}]
set core_y0 [[$block getCoreArea] yMin]
set chains {}
foreach strip $strips {
    set xs [lsort -integer [lmap unit $strip {lindex $unit 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set keyed {}
    foreach unit $strip {
        lassign $unit x y
        set half [expr {$x < $middle ? 0 : 1}]
        set row [expr {($y - $core_y0) / $band}]
        set x_key [expr {($row % 2 == $half) ? $x : -$x}]
        set row_key [expr {$half ? -$row : $row}]
        lappend keyed [list $half $row_key $x_key $unit]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set runs {}
    foreach item $keyed {
        set unit [lindex $item 3]
        dict lappend runs [lindex $unit 2] {*}[lindex $unit 3]
    }
    lappend chains $runs
}

# SCAN INPUTS
# The inputs had no load, so they have no port buffer yet.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set core [$block getCoreArea]
set added {}
proc add_cell {master name x y} {
    global block added
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend added [list $inst $x $y]
    return $inst
}
set input_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {max([$pin yMin], [$core yMin] + $row_height)}]
    set buffer [add_cell $buffer_master scan_in${chain}_buffer $x $y]
    [$buffer findITerm A] connect [$port getNet]
    set net [odb::dbNet_create $block scan_in${chain}_buffered]
    [$buffer findITerm Y] connect $net
    lappend input_nets $net
}

# CHAINS
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous_net [lindex $input_nets $chain]
    set previous ""
    set previous_domain ""
    set link 0
    set chain_lockups 0
    dict for {tree members} [lindex $chains $chain] {
        foreach inst $members {
            # The latch is open while the launching clock is low and sits
            # beside the launching flop, on that flop's own clock net.
            if {$previous ne "" && $tree ne $previous_domain} {
                set name scan${chain}_lockup$chain_lockups
                set latch [add_cell $lockup_master $name {*}[centre_of $previous]]
                [$latch findITerm D] connect $previous_net
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                set previous_net [odb::dbNet_create $block ${name}_q]
                [$latch findITerm Q] connect $previous_net
                incr chain_lockups
                incr lockups
            }
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous_net
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block scan${chain}_link$link]
            }
            incr link
            set previous_net [$output getNet]
            set previous $inst
            set previous_domain $tree
        }
    }

    # The output port keeps the buffer that synthesis put behind its tie
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $port_net]
    set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    set tie_net [expr {$driver_inst eq "NULL" || [$driver_inst findITerm A] eq "NULL" ? "NULL" : [[$driver_inst findITerm A] getNet]}]
    set tie_driver [expr {$tie_net eq "NULL" ? "NULL" : [driver_of $tie_net]}]
    if {$tie_driver eq "NULL" || ![string match TIELO* [[[$tie_driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not a buffered tie low"
    }
    [$driver_inst findITerm A] disconnect
    [$driver_inst findITerm A] connect $previous_net
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [$tie_driver getInst]
        puts "removed [plain_name $tie], which drove only scan_out"
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose
set worst 0
foreach item $added {
    lassign $item inst x y
    lassign [centre_of $inst] x1 y1
    set worst [expr {max($worst, abs($x1 - $x) + abs($y1 - $y))}]
}
puts [format "added cells: %d, largest move %.2f um" [llength $added] [ord::dbu_to_microns $worst]]

# CHAIN REPORT
# Each chain traced back from its output port through the netlist.
set visited 0
set lengths {}
puts [format "%-6s %7s %8s %10s  %s" chain flops lockups "wire (um)" trees]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set latches 0
    set trees {}
    set wire 0
    set last ""
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lassign [centre_of $inst] x y
        if {$last ne ""} {
            set wire [expr {$wire + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
        if {[string match SDFH* $master]} {
            incr length
            set tree [dict get $domain $inst]
            if {[lindex $trees 0] ne $tree} {
                set trees [linsert $trees 0 $tree]
            }
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match DLL* $master]} {
            incr latches
            set net [[$inst findITerm D] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
        if {$length > $flop_count} {
            error "chain $chain loops"
        }
    }
    if {[llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
        error "chain $chain does not start at scan_in\[$chain\]"
    }
    incr visited $length
    lappend lengths $length
    puts [format "%-6d %7d %8d %10.0f  %s" $chain $length $latches [ord::dbu_to_microns $wire] [join $trees " > "]]
}
set lengths [lsort -integer $lengths]
puts "chains: $visited of $flop_count flops, lengths [lindex $lengths 0] to [lindex $lengths end], $lockups lockup latches"
if {$visited != $flop_count || [lindex $lengths end] - [lindex $lengths 0] > 1} {
    error "chains do not cover the flops evenly"
}

# Each first stage must feed only its second stage
set followed 0
dict for {first second} $second_stage {
    set loads [lmap iterm [[[$first findITerm QN] getNet] getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" ? [$iterm getInst] : [continue]}
    }]
    if {$loads eq [list $second]} {
        incr followed
    } else {
        puts "synchronizer [plain_name $first] shifts into [lmap inst $loads {plain_name $inst}]"
    }
}
puts "synchronizer first stages followed by their own second stage: $followed of [dict size $second_stage]"
if {$followed != [dict size $second_stage]} {
    error "a synchronizer first stage is not followed by its second stage"
}

write_db $stage_dir/7_stitch.odb
