# CLOCK LATENCY TRIM
# Delay buffers at the input of each clk tree node whose whole fan-out comes
# early, as many as fit below the latest sink, from the root down, until the
# spread at SS is within the window. The buffers are named from the prefix,
# and the refresh command places them and estimates the clock nets again
# after each round.
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Earliest and latest clk sink at SS below each node, and each node's parent
proc clock_tree_nodes {} {
    set nodes {}
    set parents {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
        set time [expr {[dict get $corners SS] * 1e12}]
        set net [[sta::sta_to_db_pin $pin] getNet]
        set child ""
        while {1} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || [clock_input $driver] eq "NULL"} {
                break
            }
            set name [$driver getName]
            if {[dict exists $nodes $name]} {
                lassign [dict get $nodes $name] first last
                dict set nodes $name [list [expr {min($first, $time)}] [expr {max($last, $time)}]]
            } else {
                dict set nodes $name [list $time $time]
            }
            if {$child ne ""} {
                dict set parents $child $name
            }
            set child $name
            set net [[clock_input $driver] getNet]
        }
    }
    return [list $nodes $parents]
}

proc node_depth {name parents} {
    set depth 0
    while {[dict exists $parents $name]} {
        set name [dict get $parents $name]
        incr depth
    }
    return $depth
}

proc trim_clock_spread {window rounds prefix refresh} {
    set block [ord::get_db_block]
    set trim_buffers 0
    set trim_step 20.0 ;# one BUFx12 ahead of a tree buffer at SS
    for {set round 0} {$round < $rounds} {incr round} {
        lassign [clock_tree_nodes] nodes parents
        set times [concat {*}[dict values $nodes]]
        set latest [tcl::mathfunc::max {*}$times]
        puts [format "clk spread at SS before trim round %d: %.1f ps" $round [expr {$latest - [tcl::mathfunc::min {*}$times]}]]
        set floor [expr {$latest - $window}]
        set order [lsort -integer -index 1 [lmap name [dict keys $nodes] {list $name [node_depth $name $parents]}]]
        set shifts {}
        set added 0
        foreach entry $order {
            set name [lindex $entry 0]
            set shift [expr {[dict exists $parents $name] ? [dict get $shifts [dict get $parents $name]] : 0.0}]
            lassign [dict get $nodes $name] first last
            set count [expr {min(int(ceil(($floor - $first - $shift) / $trim_step)), int(($latest - $last - $shift) / $trim_step))}]
            if {$count >= 1} {
                set driver [$block findInst $name]
                set input [clock_input $driver]
                set location [lmap coordinate [$driver getLocation] {ord::dbu_to_microns $coordinate}]
                set load [sta::find_pin "[$driver getName]/[[$input getMTerm] getName]"]
                for {set index 0} {$index < $count} {incr index} {
                    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $load -location $location \
                        -buffer_name ${prefix}_$trim_buffers -net_name $prefix
                    incr trim_buffers
                    incr added
                }
                set shift [expr {$shift + $count * $trim_step}]
            }
            dict set shifts $name $shift
        }
        if {!$added} {
            break
        }
        uplevel #0 $refresh
    }
    return $trim_buffers
}
