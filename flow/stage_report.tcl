# TIMING
# Worst slack of each clock at each corner loaded; a clock with no path at a
# corner prints none.
foreach corner [get_scenes] {
    foreach clock {clk ctl_clk fab_clk} {
        set line [format "slack %-3s %-8s" $corner $clock]
        foreach side {max min} {
            set paths [find_timing_paths -path_group $clock -path_delay $side -corner $corner -group_path_count 1]
            set slack [expr {[llength $paths] ? [format "%8.1f" [expr {[[lindex $paths 0] slack] * 1e12}]] : "    none"}]
            append line [format "  %s %s ps" [expr {$side eq "max" ? "setup" : "hold"}] $slack]
        }
        puts $line
    }
}
report_tns -digits 1
report_wns -digits 1

# CLOCK LATENCY
# Each sink's latency is the mean of its early and late arrival at a corner,
# as the port budgets count it. Clock gates are no sinks.
report_clock_latency -clocks [all_clocks] -digits 1
set macro_masters [::clock_arrival::macros]
dict for {clock pins} [::clock_arrival::latencies {}] {
    set groups {}
    dict for {pin corners} $pins {
        set kind [expr {[[[$pin instance] cell] name] in $macro_masters ? "macros" : "registers"}]
        dict for {corner time} $corners {
            dict lappend groups "$corner $kind" [expr {$time * 1e12}]
            dict lappend groups "$corner all" [expr {$time * 1e12}]
        }
    }
    dict for {key times} $groups {
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "latency %-8s %-3s %-10s %6d sinks, min %6.1f, mean %6.1f, max %6.1f, spread %5.1f ps" \
            $clock {*}$key [llength $times] [lindex $times 0] $mean [lindex $times end] \
            [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}

# MACRO CLOCK SLEW
# Every macro clock pin is held to the specification's 60 ps at the slowest
# corner loaded, which is stricter than the typical corner that it names.
set macro_slew_limit 60.0
set clock_pins 0
set slow_pins 0
set worst_slew 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_clock]} {
            continue
        }
        incr clock_pins
        set slew [get_property $pin slew_max]
        set worst_slew [expr {max($worst_slew, $slew)}]
        if {$slew > $macro_slew_limit} {
            puts [format "macro clock pin %s slew %.1f ps" [get_full_name $pin] $slew]
            incr slow_pins
        }
    }
}
puts [format "macro clock slew: %d pins, worst %.1f ps, %d over %.0f ps" $clock_pins $worst_slew $slow_pins $macro_slew_limit]
if {!$clock_pins} {
    error "no macro clock pin found"
}
# A miss is reported and left to sign-off, so that the flow goes on to
# routing with the figure on record.
if {$slow_pins} {
    puts "MISS: $slow_pins macro clock pins over $macro_slew_limit ps"
}
