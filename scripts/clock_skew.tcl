source flow/settings.tcl

# The specification's limit, for clk only
set core_skew_limit_ps 80.0

# DATABASE AND CORNER
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {SS TT FF}} {
    puts "FAIL clock_skew: CORNER must be SS, TT or FF, not '$corner'"
    exit 1
}
if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
    puts "FAIL clock_skew: no readable database in DB"
    exit 1
}
set db_file $::env(DB)

suppress_message STA 1212
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $db_file
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted on a routed database, estimated from placement on a CTS one. The
# estimate takes M5's RC for clock wires, since the trunk rule puts them on M5
# to M7.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef_dir $build/skew
    file mkdir $spef_dir
    set spef $spef_dir/[file rootname [file tail $db_file]]_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# SINKS
# Traced from each clock port through buffers, inverters and clock gates to
# the register and macro clock pins. A repeater that drives nothing is a
# balancing load, not a sink.
set repeaters {}
foreach lib_cell [get_lib_cells *] {
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set repeaters [get_name $lib_cell] 1
    }
}

proc clock_sinks {port} {
    global block repeaters
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set sinks {}
    set queue [list [$bterm getNet]]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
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
                    }
                }
            } elseif {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend sinks [list "[$inst getName]/$pin" [$master isBlock]]
            }
        }
    }
    return $sinks
}

# SKEW
# Latest rising arrival at each sink, with the derates of the SDC, so the
# spread is the tree's own at this corner. Pin arrivals read after read_spef
# are stale until timing is updated, and reading them then crashes.
sta::find_timing_cmd 1
set failures 0
foreach port {clk ctl_clk fab_clk} {
    set sinks [clock_sinks $port]
    set count [llength $sinks]
    set macros 0
    set missing 0
    set earliest ""
    set latest ""
    set early ""
    foreach sink $sinks {
        lassign $sink name is_macro
        incr macros $is_macro
        set pin [sta::find_pin $name]
        set arrival [expr {$pin eq "NULL" ? "" : [get_property $pin arrival_max_rise]}]
        if {![string is double -strict $arrival] || $arrival <= -1e29 || $arrival >= 1e29} {
            incr missing
            continue
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [string map {\\ {}} $name]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [string map {\\ {}} $name]]
        }
        set early_arrival [get_property $pin arrival_min_rise]
        if {[string is double -strict $early_arrival] && ($early eq "" || $early_arrival < $early)} {
            set early $early_arrival
        }
    }
    if {!$count || $missing || $earliest eq ""} {
        puts "FAIL $port $corner: $count sinks, $missing without a clock arrival"
        incr failures
        continue
    }

    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set text [format "%s %s: skew %.1f ps over %d sinks (%d macro pins), latency %.1f to %.1f ps" \
        $port $corner $skew $count $macros [lindex $earliest 0] [lindex $latest 0]]
    if {$port eq "clk"} {
        if {$skew <= $core_skew_limit_ps} {
            puts "PASS $text, at most [format %.0f $core_skew_limit_ps] ps"
        } else {
            puts "FAIL $text, at most [format %.0f $core_skew_limit_ps] ps"
            incr failures
        }
    } else {
        puts "NOTE $text"
    }
    if {$early ne ""} {
        puts [format "    %.1f ps from the earliest early to the latest late arrival, with the derates" [expr {[lindex $latest 0] - $early}]]
    }
    puts "    earliest [lindex $earliest 1]"
    puts "    latest   [lindex $latest 1]"
}

if {$failures} {
    puts "clock_skew $corner: $failures failed"
    exit 1
}
puts "clock_skew $corner: passed"
