# SCAN INPUT HOLD
# Hold repair inserts nothing where the driver also feeds a path without
# setup margin (RSZ-0064), and at one scan input it went on adding a buffer
# each iteration (run lanes-1). Each scan input that misses hold gets a delay
# cell of its own on a new net, so that the driver's other loads keep their
# timing. A scan input's path is the chain's short hop, so the cell costs no
# setup.
proc delay_scan_inputs {prefix} {
    global hold_pin_cell
    set names {}
    foreach end [find_timing_paths -path_delay min -group_path_count 500 -slack_max 0 -sort_by_slack] {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        if {![get_property $pin is_port] && [string match */SI $name] && $name ni $names} {
            lappend names $name
        }
    }
    set index 0
    foreach name $names {
        insert_buffer -buffer_cell $hold_pin_cell -load_pins [get_pins $name] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
        incr index
    }
    puts "$prefix: [llength $names] scan inputs given a delay cell"
}

# CLOCK PIN SLEW
# Repair leaves clock nets alone. The driver of each register or macro clock
# pin whose slew exceeds the bound takes the next drive of its kind, once.
# Returns the number of drivers resized.
proc resize_clock_drivers {bound_ps} {
    set clock_drives {
        BUF {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
        ICG {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
    }
    # Every driver is chosen before any is resized, so that no slew is read
    # while parasitics are out of date.
    set resized {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $bound_ps} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            set kind [string range $master 0 2]
            if {[dict exists $resized [$driver getName]] || ![dict exists $clock_drives $kind]} {
                continue
            }
            set drives [dict get $clock_drives $kind]
            set index [lsearch -exact $drives $master]
            if {$index >= 0 && $index < [llength $drives] - 1} {
                set bigger [lindex $drives [expr {$index + 1}]]
                dict set resized [$driver getName] "$master $bigger"
            }
        }
    }
    dict for {name change} $resized {
        replace_cell [sta::find_instance $name] [lindex $change 1]
        puts "clock driver $name: [join $change { to }]"
    }
    puts "clock drivers resized above $bound_ps ps: [dict size $resized]"
    return [dict size $resized]
}
