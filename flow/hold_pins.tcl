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
